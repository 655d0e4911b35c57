Mutants of release 1.6: the survivors at the ports
==================================================

A release counts the design's own bench alone. The release runs of 1.6 (rel16-bars)
left ``rxa_top`` at 24 of 30, with survivors 1, 2, 7, 19, 20 and 22, and
``rxa_top_b1k`` at 25 of 30, with survivors 1, 2, 7, 20 and 30, against a bar of 26.
This record covers every survivor but the error register of the rate loop (``rxa_top``
22, ``rxa_top_b1k`` 20).

Cause
-----

For each survivor the sign-off's mutant netlist of rel16-bars was run with and without
the mutant in every run of the design's list, and every output of the top was recorded
1 ns after each clk_ref edge. Before the change the records were equal in every run
for all of them. Each mutant was then set against what the specification lets the
ports show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - both tops, 1
     - an advance of 2 loaded while the window of carrier 3 is inactive
     - equivalent under every input that the specification allows. The window reads
       the advance only at a boundary, and the loop loads it again at the clk_div4
       edge after the window starts
   * - both tops, 2
     - ``sync_prev`` of ``ref_timer`` never reset
     - equivalent from the first clk_ref edge in any reset, because ``sync_q`` holds 1
       there and ``sync_prev`` loads it
   * - both tops, 7
     - ``word_valid`` set while the write side of carrier 3's capture buffer is
       flushed
     - visible. The last word captured before ``rst_n`` is written at address 0 when
       the flush ends, ahead of any frame word. In function mode it is read out about
       16 clk_ref cycles after release, before the configuration port takes its first
       word. In scan mode the port takes words from the second edge, and ``FILL``
       reads 1 for a packet whose header is taken at edge 8
   * - ``rxa_top`` 19
     - launch clock of ``u_bank_c2_3.u_sram`` stuck at 0, which acts only in scan mode
     - not visible under the specification. The bank is then neither written nor read,
       which shows only in lane 2 while carrier 2 is live, and scan mode leaves lock and
       the lane contents undefined
   * - ``rxa_top`` 20
     - ``u_bank_c3_3.u_sram.enable`` stuck at 1
     - not visible. The extra reads change the macro output only after the read
       register has taken the scheduled read
   * - ``rxa_top_b1k`` 30
     - ``rate_sum < 0`` compared as ``rate_sum < 1`` in carrier 2's rate loop
     - equivalent. The two differ only at ``rate_sum`` of 0, and both branches then give
       a rate of 0

The specification left ``FILL`` undefined in scan mode, because the loops run at four
times their rate there. Before a frame word nothing reaches the buffer, so that reason
does not apply.

Fix
---

The interface specification now states that in scan mode a carrier's ``FILL`` reads 0
from the release of ``rst_n`` until its first frame word is captured. The scan run ends
with sixty resets of the top, with no receive word after them, and reads each
carrier's ``FILL`` by a packet whose header the port takes at each clk_ref edge from 2
to 16 after release. Mutant 7 fails it at both tops::

    88.590 us ERROR carrier 3 FILL reads 1 with scan_mode at 1, header taken at clk_ref edge 8 after rst_n and no receive word since

For mutants 1 and 2 the proofs' inputs were set against the specification (the run
record of the top's mutant proofs). The bench now also drives what the proofs took as
free and no run had driven: ``frame_sync`` rising edges 2 to 13 cycles apart and at
the last reference time that counts for a set (frame run), a rising edge 1 to 4 edges
before ``rst_n`` asserts, and ``rst_n`` asserted again 1 to 8 edges after its release
(minreset run). The frame strobe rule for edges closer than the sets' lag was not
stated, and the specification now gives it from the RTL: set R takes the last capture
up to reference time 4 (R + ``READ_DELAY`` + 1). The frame run checks it on both sides
of that time.

Runs
----

Mutants with the design's bench alone, ``signoff run CONFIG --only mutants -j 4`` on a
copy of each top's configuration without ``extra_bench``:

.. list-table::
   :header-rows: 1

   * - Level
     - Release runs (rel16-bars)
     - After (mut-1, mut-b1k-1)
   * - ``rxa_top``, all
     - 24 of 30 (1, 2, 7, 19, 20, 22)
     - 25 of 30 (1, 2, 19, 20, 22)
   * - ``rxa_top``, control
     - 15 of 20
     - 15 of 20
   * - ``rxa_top_b1k``, all
     - 25 of 30 (1, 2, 7, 20, 30)
     - 26 of 30 (1, 2, 20, 30)
   * - ``rxa_top_b1k``, control
     - 17 of 20
     - 17 of 20

::

    rxa_top-own-bench
    FAIL  mutants      1 of 2 items passed, 340 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

    rxa_top_b1k-own-bench
    PASS  mutants      2 of 2 items passed, 266 s

Port records of the new bench (``build/record``, 72 runs for each top, 26 s):

.. list-table::
   :header-rows: 1

   * - Top
     - Mutants compared
     - Result
   * - ``rxa_top``
     - 1, 2, 7, 19, 20
     - equal in all twelve runs, except 7 in the scan run (edge 21,769 of the record)
   * - ``rxa_top_b1k``
     - 1, 2, 7, 20, 30
     - equal in all twelve runs, except 7 in the scan run, and 20 (the error
       register) in the advance, resets, minreset and frame runs, as before

Other checks on the new bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - ``--only design,bench``, ``rxa_top``
     - so-bench-1
     - PASS, the twelve runs 13.2 s together
   * - ``--only design,bench``, ``rxa_top_b1k``
     - so-bench-b1k-1
     - PASS
   * - ``--only gatesim``, ``rxa_top`` and ``rxa_top_b1k``
     - gatesim-1, gatesim-b1k-1
     - PASS, 24 of 24 items each (124 s and 108 s)
   * - ``--only coverage``, ``rxa_top``
     - cov-1
     - PASS, lines and branches 100% by the design's bench alone
   * - ``make sim-recovery``, ``bench-faults``, ``b1k-checks``
     - the simulator
     - PASS; every broken copy fails where it must

What failed or was not checked
------------------------------

- ``rxa_top`` stays one short of the bar with this change alone. Mutants 1, 2, 19 and
  20 change no output that the specification defines, and 22 changes outputs only
  within what it allows.
- No port rule of the specification in scan mode catches mutant 19. One would need
  lock, admission and the contents of a live lane defined in scan mode, which the
  specification leaves open because the loops run at four times their rate.
- The new minreset phases add stimulus to existing checks (``FRAME_TIME``, the clock
  rules and the first packet after ``rst_n``). They were not seen to fail on a broken
  design.
- The scan-mode ``FILL`` rule is not in the reference model, which has no scan mode.
  The model's aligner already marks the set of the last capture before each output
  edge, on its own time axis.
