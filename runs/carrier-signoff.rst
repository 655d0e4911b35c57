Partition: first whole sign-off
===============================

This record covers the first ``signoff run signoff/rxa_carrier.toml`` with every check,
on ``rxa_carrier`` routed from commit 19021d8, and the fixes that followed. You repeat
the run with::

    make views-carrier gds-carrier
    signoff run signoff/rxa_carrier.toml -j 8

The run took 8 minutes on 8 threads. It passed 23 checks, among them DRC, LVS,
antennas, the power grid, IR drop, equivalence, the RTL check and coverage (97.2% of
lines, 96.3% of branches), and failed six.

Failures
--------

::

    FAIL  structure    4 of 6 items passed
            fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
            fail drivers: 4 nets with drivers that can fight ...: scan_out[0], ... scan_out[3]
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 1900 crossings with no [[crossing]] entry
    FAIL  slack        39 of 42 items passed
            fail hold/shift/slow_1p08V_125C: -0.73349 ns, u_capture_buffer/u_sram/a_wdata_q[18]$_DFF_P_/Q
                 to u_capture_buffer/u_sram/u_macro/A_DIN[18]; 52 of 4719 endpoints miss
    FAIL  gatesim      0 of 20 items passed
            fail final/test=ppm,seed=2: fails from seed2: ERROR cfg_in_ready is not low during rst_n
    FAIL  mutants      0 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record       runs/signoff.csv has no row for rxa_carrier

Diagnosis and fixes
-------------------

Shift hold at the capture buffer. Commit 19021d8 had moved the SRAM input registers to
the rising edge in scan mode, because ``scan_en`` could not reach a falling-edge
register within half of the 40 ns shift period from its 19 ns port budget. The macro
stayed on the rising edge, so in shift both ends of each macro input path shared one
edge and the macro's 0.85 to 1.1 ns input hold was not met. The flow repairs hold in
the functional mode only, where these paths have half a period. Each SRAM wrapper now
clocks its macro through a second clock mux that selects the inverted clock in scan
mode, so launch and capture are half a period apart in both modes. Sign-off slack then
passed all 42 items, with shift hold at +0.217 ns at the slow corner and +0.055 ns at
the fast one.

Structure. The lockup latches are the scan stitcher's and are now listed by name. The
old ``scan_out`` nets kept their constant driver after the stitcher moved the ports to
the chain ends, and the DEF net of the same name read as a second driver. The stitcher
now removes the constant and the buffers behind it.

Crossings. All but a few hundred of the 1,900 crossings were ratio paths among
``clk_ref``, ``clk_div2`` and ``clk_div4``, which the partition receives on three pins.
The configuration now declares them related. The rest are listed by scheme: the
``ref_time_gray`` synchronizers, the capture buffer's Gray pointers and handshakes,
and the receive resets, the reset entries in function mode only because scan mode
bypasses them. One ``ref_time_gray`` synchronizer's first stage fed a lockup latch,
because the chain changed tree right after it. The stitcher now puts each
synchronizer's second stage straight after its first.

Gate-level simulation and mutants are open. The gate-level failure comes from one
random start state and is under diagnosis. The testbench is being extended against the
surviving mutants. The record row is written by the run that closes these.

Results
-------

==============================================  ============  ============
Figure                                          First run     After fixes
==============================================  ============  ============
commit                                          19021d8       5d5b244
setup WNS, slow, func (sign-off)                1.838         2.098
hold WNS, fast, func (sign-off)                 0.076         0.093
hold WNS, slow, shift (sign-off)                -0.733        0.217
hold WNS, fast, shift (sign-off)                -0.299        0.055
crossings without an entry (sign-off)           1,900         0
structure items failing (sign-off)              2             0
hold buffers, share of cell area (flow)         0.06%         0.06%
placed cells, no fill                           19,036        19,035
router DRC markers                              0             0
==============================================  ============  ============

The "after" figures come from ``signoff run --only slack`` (at a6bc07c) and ``--only
structure,crossings`` (at 5d5b244) on scratch builds, not from a whole run. The cell
counts and DRC markers are the flow's.

Later runs
----------

The divided-clock reset synchronizers' new clear (commit e0b2d3c) cured the
gate-level failure from the random start, and the extended bench caught 27 of 30
and 15 of 20 mutants. The whole run at 09a3edd, with the outputs on sg13g2_buf_4,
gives SIGNOFF PASS with all 28 checks, and wrote the record row:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rxa_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup WNS is +2.027 ns at the slow corner in function mode, hold +0.055 ns at the fast
corner in shift mode, and IR drop 0.037%. The same run on the eleven-run bench, and
``make signoff`` in a clean clone, give SIGNOFF PASS again.
