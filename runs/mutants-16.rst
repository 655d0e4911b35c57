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
     - not visible under the specification as it stood. The bank's input registers
       then never load, so its scheduled writes and reads do not happen. That shows
       only in lane 2 while carrier 2 is live, and scan
       mode left lock and the lane contents undefined. A scratch run of the scan run
       with constant levels and the loops held locked admitted every carrier, lanes
       0, 1 and 3 carried their levels exactly, and lane 2 read -1 in I and Q
       wherever its index fell in bank 3
   * - ``rxa_top`` 20
     - ``u_bank_c3_3.u_sram.enable`` stuck at 1
     - not visible. The extra reads change the macro output only after the read
       register has taken the scheduled read
   * - ``rxa_top_b1k`` 30
     - ``rate_sum < 0`` compared as ``rate_sum < 1`` in carrier 2's rate loop
     - equivalent. The two differ only at ``rate_sum`` of 0, and both branches then give
       a rate of 0

The specification left ``FILL`` and the lanes undefined in scan mode, because the loops
run at four times their rate there. Before a frame word nothing reaches the buffer, and
a constant input gives the same lane value at any ``mu``, so that reason does not apply
to either case.

Fix
---

The interface specification now states two rules for scan mode. A carrier's ``FILL``
reads 0 from the release of ``rst_n`` until its first frame word is captured, and while
a carrier's I words hold one level and its Q words another, its lane carries zeros or
those levels within 1 LSB. The scan run ends with sixty resets of the top, with no
receive word after them, and reads each carrier's ``FILL`` by a packet whose header the
port takes at each clk_ref edge from 2 to 16 after release. Mutant 7 fails it at both
tops::

    88.590 us ERROR carrier 3 FILL reads 1 with scan_mode at 1, header taken at clk_ref edge 8 after rst_n and no receive word since

Then constant levels run on every path for 12,000 cycles with gains of 0 and a
``LOCK`` of 0x0001FFFF, and ``out_ready`` high. Every lane carries its levels in
10,672 sets, and mutant 19 fails::

    142.749 us ERROR lane 2: I -1 Q -1 with scan_mode at 1, expected zeros or the levels 12288 -4608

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
     - ``FILL`` reads (mut-1, mut-b1k-1)
     - and constant levels (mut-2, mut-b1k-2)
   * - ``rxa_top``, all
     - 24 of 30 (1, 2, 7, 19, 20, 22)
     - 25 of 30 (1, 2, 19, 20, 22)
     - 26 of 30 (1, 2, 20, 22)
   * - ``rxa_top``, control
     - 15 of 20
     - 15 of 20
     - 16 of 20
   * - ``rxa_top_b1k``, all
     - 25 of 30 (1, 2, 7, 20, 30)
     - 26 of 30 (1, 2, 20, 30)
     - 26 of 30 (1, 2, 20, 30)
   * - ``rxa_top_b1k``, control
     - 17 of 20
     - 17 of 20
     - 18 of 20

::

    rxa_top-own-bench (mut-2)
    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 1 (all): rtl/carrier/rate_loop.sv:227: ... u_carrier3.u_rate_loop.advance
            note: survivor 2 (all): rtl/top/ref_timer.sv:46: u_ref_timer.sync_prev is never reset
            note: survivor 20 (all): rtl/top/frame_bank.sv:27: u_bank_c3_3.u_sram.enable stuck at 1
            note: survivor 22 (all): rtl/carrier/rate_loop.sv:99: ... u_carrier3.u_rate_loop.error_valid

    rxa_top_b1k-own-bench (mut-b1k-2)
    PASS  mutants      2 of 2 items passed, 276 s

The control draw of each top gains its mutant 98 (``underflow & boundary`` inverted in
``farrow_interp``), caught by the scan run.

Port records of the final bench (``build/record``, 72 runs for each top):

.. list-table::
   :header-rows: 1

   * - Top
     - Mutants compared
     - Result
   * - ``rxa_top``
     - 1, 2, 7, 19, 20
     - 1, 2 and 20 equal in all twelve runs; 7 and 19 differ in the scan run alone
       (edges 21,769 and 35,085 of the record)
   * - ``rxa_top_b1k``
     - 1, 2, 7, 20, 30
     - 1, 2 and 30 equal in all twelve runs; 7 differs in the scan run, and 20 (the
       error register) in the advance, resets, minreset and frame runs as before, and
       now in the scan run, which it passes

Other checks on the new bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - ``--only design,bench``, ``rxa_top``
     - so-bench-2
     - PASS, the twelve runs 17.5 s together (the scan run 1.1 s)
   * - ``--only design,bench``, ``rxa_top_b1k``
     - so-bench-b1k-2
     - PASS
   * - ``--only gatesim``, ``rxa_top`` and ``rxa_top_b1k``
     - gatesim-2, gatesim-b1k-2
     - PASS, 24 of 24 items each (120 s and 113 s)
   * - ``--only coverage``, ``rxa_top`` and ``rxa_top_b1k``
     - cov-2, cov-b1k-2
     - PASS, lines and branches 100% by the design's bench alone at both; the second
       benches' scan runs pass with their macro checks
   * - ``make sim-recovery`` and ``b1k-checks`` (scan run with the derivative's macro
       checks)
     - the simulator
     - PASS
   * - ``make bench-faults``, before the constant levels were added (its lost and
       recovery runs do not reach the scan run)
     - the simulator
     - PASS, every broken copy fails where it must

What failed or was not checked
------------------------------

- Mutants 1, 2 and 20 of ``rxa_top`` change no output that the specification defines,
  and 22 changes outputs only within what it allows.
- The scan run's level check needs the carriers admitted in scan mode, which the
  specification does not promise, since lock is not defined there. The RTL admits
  them with gains of 0 and the widest lock threshold, and the run fails where a lane
  carries its levels in fewer than 8,192 sets, because its check could not run.
- The new minreset phases add stimulus to existing checks (``FRAME_TIME``, the clock
  rules and the first packet after ``rst_n``). They were not seen to fail on a broken
  design.
- The scan-mode ``FILL`` rule is not in the reference model, which has no scan mode.
  The model's aligner already marks the set of the last capture before each output
  edge, on its own time axis.
