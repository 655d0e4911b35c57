Own checks of the derivative rxa_top_b1k
========================================

``make signoff-own-b1k`` runs the top's own checks on the derivative: flat timing in both
modes at every corner, skew and insertion delay in both modes, the ratio crossing table, the
hold-buffer share and utilization, the floorplan and scan check, TopMetal2 spacing, the IR
drop of partition and derivative added, the clock-slew rule, the scan shift through every
chain of its final netlist, and the four-state runs of its RTL (with ``FRAME_BANK_1K``) and
of its netlist. The partition is the base's, so its checks stay with ``make signoff-own``.
Each check runs to its verdict, and the list is printed at the end.

Run b1k-own-1 took the layout of run b1k-layout-5 (commit baba904) and its sign-off run
so-b1k-t2 for the IR drop, with the partition's layout built on commit f9262d5. It took
3 min.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Verdict
     - Figures
   * - flat-timing-func
     - PASS
     - Setup 0.746 ns (clk_ref) at slow and 2.350 ns at typ, hold 0.245, 0.159 and
       0.080 ns (clk_div4) at slow, typ and fast
   * - flat-timing-shift
     - PASS
     - Setup 9.542 ns at slow, hold 0.012 ns at fast
   * - clock-skew
     - PASS
     - Insertion delay 3.324 ns (clk_ref), 3.308 ns (clk_div2), 3.369 ns (clk_div4), skew
       at most 0.494 ns within the reference family and between its clocks
   * - clock-skew-shift
     - FAIL
     - Skew within scan_clk 0.784 ns at setup and 0.734 ns at hold (limit 0.7 ns),
       insertion delay 3.661 ns
   * - crossing-table
     - PASS
     - 81 capturing register groups, no negative slack
   * - hold-share-top
     - FAIL
     - 812 cells, 10,799 of 235,502 um2 (4.59%): under the specification's 10%, over
       the project's goal of 2.5%
   * - utilization-top
     - PASS
     - 60.9% outside the partitions
   * - floorplan-top
     - PASS
     - 0 of 53 checks failed
   * - topmetal2-spacing
     - PASS
     - 69 shapes, none wider than 5 um
   * - ir-drop-sum
     - PASS
     - VDD 0.481% (0.408 mV + 5.370 mV), VSS 0.351% (limit 3%)
   * - clock-slew-limit
     - PASS
     - No constraint limits clock-path slew
   * - signoff-scan-top
     - PASS
     - 24 chains shifted
   * - fourstate-rtl-top, fourstate-netlist-top
     - PASS
     - No control output unknown after reset
   * - signoff-own-faults, signoff-sim-faults-b1k
     - PASS
     - Every broken-input case failed

Shift-mode skew
---------------

The worst pairs launch at the partitions' interpolator outputs (``smp_data``) and
capture at the frame stores' sample registers (``even_q``). In shift mode the partition's
clk_div2 pins take the test clock through the eight balance buffers of
``u_clock_gen/u_div2_mux``, which stand in for the divider in function mode, while
``even_q`` takes clk_ref's tree behind its clock gate. At the slow corner the launch
clock reaches ``u_carrier0/u_farrow_interp/smp_data[15]`` at 3.575 ns and the capture
clock reaches ``u_store_c0/even_q[15]`` at 2.765 ns::

   3.575 ^ u_carrier0/u_farrow_interp/smp_data[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   ...
   42.765 ^ u_store_c0/even_q[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The base top built on commit f9262d5 measures 0.591 and 0.596 ns here, where the bank
writers' registers sit deeper in clk_ref's tree. The derivative's clock tree has to close this.

rxa_top unchanged
-----------------

The own checks were run on the layouts of rxa_carrier and rxa_top built on commit
f9262d5, before and after the change (``make signoff-own-sta``). Every verdict line and
every report (flat timing, skew in both modes, crossing table) is the same byte for byte,
and so are the extracted netlist and parasitics but for the SPEF's date.

.. list-table::
   :header-rows: 1

   * - Checks
     - Before
     - After
   * - The 14 of ``make signoff-own-sta``
     - 13 PASS, ir-drop-sum FAIL
     - 13 PASS, ir-drop-sum FAIL

The IR-drop sum fails both times because the top's sign-off run in build/ judged an earlier
final DEF than the one of these layouts. After the change ``make signoff-own-faults``
catches its 15 cases (a top with its macros alone is new) and ``make signoff-sim-faults``
its 6.

Not checked
-----------

The derivative's layout has no full sign-off run yet, so the IR drop rests on the run of
timing and layout alone (so-b1k-t2). ``make signoff`` does not run
``make signoff-own-b1k`` yet.
