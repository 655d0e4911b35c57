Release 1.10
============

Release 1.10 lays out ``rxa_top`` again with its shift-mode hold repaired to the 0.05 ns margin
of function mode, which brings its hold buffers from 2.61% to 1.43% of its cell area, under the
project's goal of 2.5%, so that ``make signoff`` passes every step. The ECO stage now routes the
nets of any violations that a round's detailed route leaves again from the global route. The
partition and the derivative are release 1.9's layouts, byte for byte, and no RTL changed, so
``ID`` still reads 0x52584103.

Hold repair of rxa_top
----------------------

The ECO stage repaired shift-mode hold to 0.10 ns, a margin set when the stage's extraction
read hold at the fast corner up to 0.05 ns above the flat timing. The stage now extracts with
the technology's cut resistances and the sign-off's capacitance scales, and its view of the
final layout reads the shift-mode hold of the top's endpoints at the fast corner within 0.018
ns of the flat timing, and never more than 1 ps above it within 0.12 ns of failing. Repaired to
0.05 ns, the shift-mode round inserts 31 hold buffers where it inserted 545. With fewer nets to
reroute, that round's detailed route stopped with 317 violations on TopMetal1 over the frame
banks, where the router found more nets than tracks; the signal nets of those violations are
now routed again from the global route and in detail, and the second such round ends clean
(run record Top: shift-mode hold margin).

From the sign-off and own checks of the release layouts, release 1.9 in brackets:

=================================================  ====================
Figure of ``rxa_top``                              release 1.10 (1.9)
=================================================  ====================
setup, function mode, slow (ns)                    +0.540 (+0.530)
hold, function mode, fast (ns)                     +0.052 (+0.099)
setup at the ports, shift mode, slow (ns)          +1.410 (+1.409)
hold, shift mode, fast (ns)                        +0.052 (+0.076)
flat setup, function mode, slow (ns)               +0.782 (+0.770)
flat hold, function and shift mode, fast (ns)      +0.053, +0.053
                                                   (+0.099, +0.070)
skew within clk_ref, setup and hold (ns)           0.460, 0.381
                                                   (0.451, 0.399)
skew within the test clock, setup and hold (ns)    0.499, 0.527
                                                   (0.507, 0.534)
ratio-path skew, worst (ns)                        0.568 (0.569)
insertion delay, clk_ref, late-derated (ns)        3.541 (3.562)
bank read into its read register, slow (ns)        +1.347 (+1.359)
hold buffers, share of cell area                   1.43% (2.61%)
reference time spread, slow (ns)                   0.682 (0.697)
standard-cell area (um2)                           446,344 (451,767)
power over the workload window (mW)                69.57 (69.60)
summed IR drop, VDD and VSS                        0.214%, 0.209%
                                                   (0.216%, 0.207%)
=================================================  ====================

Hold at the fast corner is now within a few picoseconds of the 0.05 ns margin in both modes,
where the wider shift-mode margin had also lifted function-mode paths, since its buffers stand
in both modes. The partition's and the derivative's figures are release 1.9's.

Bench
-----

A ``FRAME_TIME_LO`` read loads the register that ``FRAME_TIME_HI`` reads, and the bench read
``FRAME_TIME_LO`` first wherever it read reset values, so a missing reset of that register
passed every run. The minreset run, which starts from random register values, now reads
``FRAME_TIME_HI`` after the power-up reset before any ``FRAME_TIME_LO`` read, and the cfg run
does so in its reset values; the four-state check reads the top's registers from the last
down. Each fails on a copy without that reset (``tests/cases/fourstate_faults.py`` and
``tests/cases/bench_frame_time_high_reset.patch``). Bits 47:32 of the reference time stay 0 for
the first 2^32 clk_ref periods after ``rst_n`` (34.95 s), longer than any run, so no run shows
a fault in the path from them to ``FRAME_TIME_HI``.

Mutants
-------

No RTL changed, so every level draws the mutants of release 1.9. The release runs (rel110)
count the design's own bench at 27, 26 and 27 of 30 (18, 15 and 17 of 20 in control logic),
with release 1.9's survivors at each level.

Sign-off
--------

A clean clone's ``make signoff`` on commit 9b1c7b7 (release-13), the flow of this release,
rebuilt every level, ``rxa_top`` as in the checkout and the partition and the derivative byte for
byte as in release 1.9, gave SIGNOFF PASS at all three levels, passed every own check of both
tops, and ended with ``signoff: every step passed``. ``signoff run --release`` on the same
layouts (rel110) passes at all three levels, and CI passed on commit e15a06d (ci-43). The runs are
recorded in ``runs/signoff-release.rst``.

Release 1.9
===========

Release 1.9 repairs four faults of the partition's RTL and the RTL checks that fired on legal
input or could not fail, and corrects the interface specification where it was false or left a
reader guessing. The partition is laid out again from the new netlist, and both tops are laid
out again around it. The tops' synthesized netlists are unchanged, since their RTL changed only
in checks that synthesis does not see, and ``ID`` still reads 0x52584103, so software cannot
tell release 1.9 from 1.8 by it.

Partition repairs
-----------------

Each fault is shown by a phase of the design's bench that fails on release 1.8's RTL and passes
on release 1.9's, on both tops (``tb/README.rst`` gives each phase and its message):

.. list-table::
   :header-rows: 1

   * - Fault in release 1.8
     - Seen at the ports
     - Repair
     - Bench phase
   * - The window's fill loaded its spare entry at every clk_div2 edge, also where the feeder
       offered no sample, so stale entries (frame flags, tags, samples) entered the window.
     - A carrier admitted at a sample that is no frame word; first live samples that are no
       interpolation of the input (up to 46 LSB off in the bench).
     - The spare entry loads only at a valid take of the feeder head, as the window does.
     - frame run, window fill after a receive reset
   * - The PI integrator saturated at plus or minus 2^35 and then stuck at the 40-bit limit.
     - A loop pulled in from a ``RATE_NOM`` 0.2 or more away from the input rate ends unlocked
       or locked far off.
     - Saturation at the 40-bit limits that the specification states.
     - rate run, pull-in from ``RATE_NOM`` 0.80, 0.85, 1.15 and 1.30
   * - ``rst_n`` left the write side's overflow request and pending discard set, since only the
       receive reset cleared them.
     - ``STATUS`` bit 1 set after ``rst_n`` on a carrier that had overflowed.
     - The capture buffer's flush clears both and raises no request while it is high.
     - resets run, overflow on a locked carrier and ``rst_n``
   * - The reference-time synchronizers took the receive reset, so they held 0 up to the second
       receive edge after its release.
     - A frame word at the first edge that a receive reset lets through was captured with tag 0.
     - The synchronizers take no reset and follow the time through it.
     - frame run with the macro checks (the second bench); the design's bench does not see it

RTL checks
----------

Every RTL check now holds for every input that the documents allow, in both modes and with
``scan_en`` at 0 or 1. The check that a capture buffer never overflows under a locked loop now
checks that an overflow unlocks the loop at the next clk_div4 edge, as the specification has it.
The divided-clock checks are left out in scan mode, where every clk_ref edge is a clk_div2 and
a clk_div4 edge. From the first edge with ``scan_en`` at 1 until the next reset, the state is
not defined: the gates' test enable opens every gate, and in a netlist ``scan_en`` shifts every
flop. The tops' checks that a gated register holds while its gate is closed are left out in that
time, and the partition leaves out all its checks until the eighth clk_ref edge of a reset,
because a shift in the top's netlist, which the gate-level runs simulate around the partition's
RTL, can pulse the partition's resets. The bench now runs with the RTL's assertions on in
every run, the scan run and the partition's overflow run included, and raises ``scan_en`` with
the aligner running in the minreset and scan runs.

The loop latency check at the end of ``rxa_carrier`` could not fail. It is replaced by a check
that copies each tag as the window takes it, forms its error and follows that value through the
filter, the NCO and the window's ``mu``, each compared exactly with the specification's formulas,
and fails where a value differs or where the phase comes more than 12 clk_div2 edges (6 clk_div4
cycles) after the take. The bench runs measure 6 and 7 edges. ``make loop-latency-fault``, now in
CI, runs the bench on five broken copies (four more clk_div4 registers ahead of the filter, a late
error value, a filter on a flag of its own, a register between the rate and the NCO, a late
``mu``), and each stops on its own part of the check.

Specification
-------------

Two statements were false. ``scan_en`` opens every clock gate in the RTL as well as in the
netlist, so after ``scan_en`` at 1 the state is not defined until ``rst_n`` is asserted (Scan
mode). The alignment bound of 9.14 ns holds once both loops have settled, and a settling loop's
lane can be off by up to four times ``LOCK.threshold``, which ``PHASE_ERR`` shows (Output bus).
The specification now also gives the tags' offset, ``FILL`` once settled and while disabled,
the restart on ``CTRL.enable`` changing from 0 to 1, the first set after fill, the first sample of
``frame_sync``, ``cfg_in_ready`` after a response and after ``rst_n``, what ``FRAME_TIME_LO`` and
``STATUS`` bits 7:4 and 11:8 return against the read's edge, ``smp_valid`` after a carrier's
``CTRL`` is cleared, ``STATUS`` bits 3 and 4 through their synchronizer and the set that scan
mode's output stage takes.

Layouts
-------

The partition is laid out from its new netlist (16,507 cells after synthesis against 16,451), and
both tops are laid out around its new views with the flow of release 1.8 unchanged. From the
sign-off and own checks of the release layouts, release 1.8 in brackets:

=================================================  ==================  ==================  ==================
Figure                                             ``rxa_carrier``     ``rxa_top``         ``rxa_top_b1k``
=================================================  ==================  ==================  ==================
setup, function mode, slow (ns)                    +1.976 (+2.069)     +0.530 (+0.587)     +0.425 (+0.491)
hold, function mode, fast (ns)                     +0.103 (+0.063)     +0.099 (+0.085)     +0.050 (+0.051)
setup at the ports, shift mode, slow (ns)          +13.068 (+13.093)   +1.409 (+1.169)     +1.207 (+1.224)
hold, shift mode, fast (ns)                        +0.072 (+0.063)     +0.076 (+0.099)     +0.050 (+0.050)
flat setup, function mode, slow (ns)               -                   +0.770 (+0.597)     +0.667 (+0.808)
flat hold, function and shift mode, fast (ns)      -                   +0.099, +0.070      +0.053, +0.019
                                                                       (+0.086, +0.046)    (+0.051, +0.041)
skew within clk_ref, setup and hold (ns)           -                   0.451, 0.399        0.421, 0.467
                                                                       (0.497, 0.462)      (0.437, 0.402)
skew within the test clock, setup and hold (ns)    -                   0.507, 0.534        0.594, 0.559
                                                                       (0.546, 0.524)      (0.526, 0.507)
ratio-path skew, worst (ns)                        -                   0.569 (0.641)       0.573 (0.596)
insertion delay, clk_ref, late-derated (ns)        -                   3.562 (3.710)       3.660 (3.567)
hold buffers, share of cell area                   1.29% (1.23%)       2.61% (1.90%)       2.31% (2.97%)
reference time spread, slow (ns)                   -                   0.697 (0.736)       0.869 (0.899)
standard-cell area (um2)                           264,467             451,767 (446,778)   239,744 (240,265)
power over the workload window (mW)                12.36 (12.60)       69.60 (69.93)       71.98 (72.63)
=================================================  ==================  ==================  ==================

``rxa_top``'s hold buffers now take 2.61% of its cell area, over the project's goal of 2.5%
(under the specification's 10%). The hold repair of its shift mode strings buffers ahead of
the frame banks' write data registers (``wdata_q``), which take the test clock behind the
launch gate: the nets from hold buffers into them rose from 194 to 707, and the top's hold
repair cells from 377 to 705. No cause beyond the new placement and clock tree around the
partition's new views was traced. The derivative, which missed the goal in release 1.8 at the
same registers, now meets it with 179 hold repair cells against 253. The derivative's flat
shift-mode hold at the fast corner falls to +0.019 ns, at a divider reset synchronizer.

The partition's power falls by 0.24 mW, most of it in its clock tree (1.98 to 1.76 mW), and
each top counts its four partitions at 12.36 mW. ``rxa_top``'s own cells draw 0.63 mW more,
0.62 mW of it in its clock tree (6.76 to 7.38 mW). The record Power of release 1.9 over the
workload window breaks the figures down by unit, and the integration notes give the budget.

Mutants
-------

The partition's RTL changed, so every level drew again. Mutants caught by the design's own bench
(the release bar is 26 of 30, and 14 of 20 in control logic):

==================  =====================  =====================  ================================
Level               release 1.8            release 1.9            survivors in 1.9
==================  =====================  =====================  ================================
``rxa_carrier``     27 of 30, 18 of 20     27 of 30, 18 of 20     2, 13, 31; 93, 97 (control)
``rxa_top``         26 of 30, 15 of 20     26 of 30, 15 of 20     1, 2, 15, 18; 92, 95, 98, 100,
                                                                  104 (control)
``rxa_top_b1k``     27 of 30, 17 of 20     27 of 30, 17 of 20     2, 3, 23; 96, 98, 107 (control)
==================  =====================  =====================  ================================

These are the release runs' counts (rel19b). The partition's overflow run gained a scan-mode
phase that catches its mutant 5 (the test input of the receive clock mux inverted), and
``tb/README.rst`` gives each partition survivor's verdict. The tops keep release 1.8's
survivors: an advance of 2 loaded into an idle window and the reference timer's ``sync_prev``
without reset (1 and 2 at ``rxa_top``, 2 and 3 at the derivative), proved equivalent under every
input that the specification allows by ``make mutant-proofs`` (``runs/top-mutant-proofs.rst``);
a launch gate held open (18 and 23), equal at the macro pins by the bank gate proof; and
``rxa_top``'s 15, a bank writer's accept in every cycle of its half of the schedule, which the
second bench catches. The control survivors (launch gate enables, a bank writer's accept, the
output stage's ``skid_valid`` without reset, a feeder's ``held_valid`` held at 1 during a flush,
a bank reader's lane gate enable) were not analysed further. The sign-off runs count
``rxa_top`` at 25 of 30, since they keep mutant 5 (one bank's ``men_q`` held at 1), which the
second bench alone catches and the release run sets aside as a change of a RAM's idle pins.

Sign-off
--------

A clean clone's ``make signoff`` on the release commit a77ec93 (release-12) rebuilt every
level byte for byte as in the checkout and gave SIGNOFF PASS at ``rxa_carrier``, ``rxa_top``
and ``rxa_top_b1k``. Every own check of the derivative passed, and every own check of
``rxa_top`` but its hold-buffer share (2.61% against the project's 2.5%), so the run ended with
``signoff: some steps failed``. ``signoff run --release`` on the same layouts (rel19b) passes at
all three levels, and CI passed on the release commit (ci-19). The runs are recorded in
``runs/signoff-release.rst``.

Release 1.8
===========

Release 1.8 judges every level's power over the bench's workload window, gates the
frame-bank wrappers' input registers at both tops, and makes the flow's final timing read
the sign-off's. The partition stays release 1.6's hard macro, byte for byte, and the
specification does not change: both tops behave at their ports as in release 1.7, cycle for
cycle. Rows W1 to W7 of the design review cover the review of release 1.7 and this
release's changes.

Power over the workload window
------------------------------

Every configuration now averages the bench's workload window (53.817 to 187.150 us), where
all four carriers are live, in place of the whole run with its reset, configuration and
lock. Each SRAM's access power was derived again on the window's counts: 0.790 mW for the
capture buffer (0.938 over the whole run), 0.404 mW for each 256x64 bank (0.381) and
2.364 mW for each 1024x64 bank (2.259). The goals keep their values, 14.178, 79.848 and
74.788 mW, which release 1.7 set on the whole run and which the window, a stricter basis,
now holds (the plan, section SRAM access power). The record Power of release 1.7 over the
workload window is the baseline, and Power of release 1.8 over the workload window breaks
the new layouts down by unit and kind.

Frame-bank launch gates
-----------------------

The baseline put 7.27 mW of rxa_top's own 30.89 mW in the clock trees behind the sixteen
frame-bank wrappers' launch muxes, and about 5 mW more in the 1,200 input registers that
they clock in every cycle, for banks that take a write and a read in 32 cycles. Each wrapper
now gates its input registers ahead of the launch inverter (``u_launch_gate``). The gate is
open for the cycle of each request and the one after it, in reset and throughout scan mode.
Its enable comes from the bank reader's next request and the bank writer's next write slot,
one cycle ahead of the request. The derivative's 1024x64 wrapper takes the same gate. The
bank gate proof (``make bank-gate-proof``, now in CI) shows every gated column equal to
release 1.7's at the macro pins, in function and scan mode, and the top's netlist is still
proved against release 1.5's RTL with the gates' patch (``make equiv-release15``).

The estimate before any layout was 10.5 mW at rxa_top and 1.5 mW at the derivative.
Power at the typical corner, SRAM access included (mW):

=================  ==================  ==================  ==================  ==================  =======
Level              1.7 layouts,        1.8 layouts,        1.7 layouts,        1.8 layouts,        goal
                   window              window              whole run           whole run
=================  ==================  ==================  ==================  ==================  =======
``rxa_carrier``    12.60               12.60               11.83               11.83               14.178
``rxa_top``        81.30               69.93               77.65               66.27               79.848
``rxa_top_b1k``    74.18               72.63               70.26               68.66               74.788
=================  ==================  ==================  ==================  ==================  =======

By kind over the window, at rxa_top the clock tree falls from 13.45 to 6.76 mW and the
registers from 8.69 to 4.02 mW; the integration notes (Power) give each level by kind
for the chip's budget. The partition is unchanged; the tops count it at its window figure.

Flow against sign-off timing
----------------------------

The flow's final timing read the sign-off's worst setup paths up to 0.23 ns better at
rxa_top and 0.36 ns better on the derivative's reference-time path. Both corners had taken
one nominal extraction, where the sign-off's slow corner takes 1.12 times the capacitance,
and the router's own extractor reads the tops' long carry nets up to 8% above the sign-off's.
The tops now extract their routes as the sign-off does, with each corner's scale, and the
derivative's ECO no longer repairs to a wider margin under an eased bound. ``make
timing-correlation``, now among the own checks, holds the flow's final setup slack of the
sign-off's ten worst function-mode ends at the slow corner within 0.05 ns: the largest
difference on the release layouts is 0.001 ns at both tops (``runs/timing-correlation-*.rst``,
run record Flow against sign-off timing). Every net of both tops is held to a slew of
0.80 ns (the plan, section Slew limit), where the kit's 2.507 ns had let nets of the bank
readers reach 2.13 ns.

Timing, skew and area against 1.7
---------------------------------

From the sign-off and own checks of the release layouts, release 1.7 in brackets:

=================================================  ========================  ========================
Figure                                             ``rxa_top``               ``rxa_top_b1k``
=================================================  ========================  ========================
setup, function mode, slow (ns)                    +0.587 (+0.301)           +0.491 (+0.438)
hold, function mode, fast (ns)                     +0.085 (+0.091)           +0.051 (+0.044)
setup at the ports, shift mode, slow (ns)          +1.169 (+1.490)           +1.224 (+1.576)
hold, shift mode, fast (ns)                        +0.099 (+0.088)           +0.050 (+0.044)
flat setup, function mode, slow (ns)               +0.597 (+0.315)           +0.808 (+0.573)
flat hold, function and shift mode, fast (ns)      +0.086, +0.046            +0.051, +0.041
                                                   (+0.092, +0.057)          (+0.044, +0.044)
skew within clk_ref, setup and hold (ns)           0.497, 0.462              0.437, 0.402
                                                   (0.556, 0.494)            (0.398, 0.622)
skew within the test clock, setup and hold (ns)    0.546, 0.524              0.526, 0.507
                                                   (0.603, 0.658)            (0.574, 0.604)
ratio-path skew, worst (ns)                        0.641 (0.662)             0.596 (0.678)
insertion delay, clk_ref, late-derated (ns)        3.710 (3.645)             3.567 (3.787)
hold buffers, share of cell area                   1.90% (2.30%)             2.97% (2.31%)
reference time spread, slow (ns)                   0.736 (0.742)             0.899 (0.835)
top standard-cell area (um2)                       446,778 (437,466)         240,265 (227,800)
=================================================  ========================  ========================

The losses have these causes:

- rxa_top's function-mode hold at the fast corner (-0.006 ns) and both tops' flat shift hold
  (-0.011 and -0.003 ns): hold is now repaired to the same margins on the sign-off's
  extraction, where the router's own had read these ends differently. Every end keeps its
  margin of the flow, 0.05 ns in function mode.
- Shift-mode setup at the ports (rxa_top -0.32 ns, the derivative -0.35 ns): the path from
  partition 0's last chain output to ``scan_out[11]`` now runs through four inverters, where
  release 1.7 drove 260 fF from the partition's pin with a slew of 0.55 ns. It keeps its
  margin against the 3.0 ns bound.
- Insertion delay at rxa_top (+0.065 ns): each launch side adds its gate.
- The derivative's hold buffers (2.31% to 2.97%, over the project's 2.5%): 152 of its 253
  hold-repair buffers stand at the frame stores' write data registers, which take the test
  clock behind the launch gate. See the run record Frame-bank launch gates: layouts.
- The derivative's reference-time spread (+0.064 ns at bit 13) stays under the 1 ns that
  the alignment accuracy assumes; the bound on each copy's route is unchanged, and no other
  cause was traced.
- Cell area (+2.1% at rxa_top, +5.5% at the derivative): the slew limit's repair buffers and
  the tighter repair on the sign-off's extraction.

The derivative's clock stage now aims its divided test inputs 0.12 ns ahead of the
partitions' clk_ref pins and delays its lane gates by 0.20 ns, since with the launch gates
the routed clk_div4 pins came 0.30 ns behind in shift mode (run record Frame-bank launch
gates: layouts).

Mutants
-------

The tops' RTL changed, so their draws changed. Mutants caught by the design's own bench
(the release bar is 26 of 30, and 14 of 20 in control logic):

==================  =====================  =====================  ==========================
Level               release 1.7            release 1.8            survivors in 1.8
==================  =====================  =====================  ==========================
``rxa_carrier``     27 of 30, 18 of 20     27 of 30, 18 of 20     4, 12, 30
``rxa_top``         27 of 30, 16 of 20     26 of 30, 15 of 20     1, 2, 15, 18
``rxa_top_b1k``     27 of 30, 18 of 20     27 of 30, 17 of 20     2, 3, 23
==================  =====================  =====================  ==========================

These are the release runs' counts (rel18b). The partition's draw is release 1.7's, since
the frame-bank wrapper no longer enters its design files. Mutants 18 at ``rxa_top`` and 23
at the derivative hold a launch gate open, which is release 1.7's clocking of the wrapper's
registers, equal to the gated design at the macro pins by the bank gate proof. Mutant 15 at
``rxa_top`` lets one bank writer load and write in more cycles of the schedule than its own
slot; the design's bench sees no difference at the ports, and the second bench catches it.
The sign-off runs keep ``rxa_top``'s mutant 5 (one bank's MEN held high between requests),
which the release run sets aside as a change of a RAM's idle pins, and count 25 of 30 there.

Sign-off
--------

A clean clone's ``make signoff`` on the release commit 7a4d5b5 (release-11) rebuilt every
level byte for byte as in the checkout, the partition as release 1.6's, and gave SIGNOFF PASS
at ``rxa_carrier``, ``rxa_top`` and ``rxa_top_b1k``. Every own check of ``rxa_top`` passed,
and every own check of the derivative but its hold-buffer share (2.97% against the project's
2.5%), so the run ended with ``signoff: some steps failed``. ``signoff run --release`` on the
same layouts (rel18b) passes at all three levels, and CI passed on the release commit
(ci-18). The runs are recorded in ``runs/signoff-release.rst``.

Release 1.7
===========

Release 1.7 keeps the RTL of release 1.6 at every level and the layouts of the partition
and of ``rxa_top`` byte for byte. It gives the design's own bench the stimulus and the
checks that the release mutant bars ask for, counts the SRAMs' access power in every power
figure, and lays the derivative ``rxa_top_b1k`` out again with its scan inputs timed as
``rxa_top``'s. Rows V1 to V6 of the design review cover the review of release 1.6.

Specification and bench
-----------------------

The interface specification now states four behaviours that it had left open, each from
the RTL:

- a rate loop starts every window from its reset state and counts towards
  ``LOCK.count`` from the window's first output, and ``PHASE_ERR`` reads 0 from a write of
  0 to ``CTRL.enable`` until that output (Rate loop and resampling)
- set R carries ``out_frame`` for the last ``frame_sync`` rising edge up to reference
  time 4 (R + ``READ_DELAY`` + 1), so of edges closer than the sets' lag only the last is
  marked (Output bus)
- in scan mode a carrier's ``FILL`` reads 0 from the release of ``rst_n`` until its first
  frame word (Scan mode)
- in scan mode a carrier whose I and Q words have each held one level since its reset
  carries zeros or those two levels in its lane, within 1 LSB (Scan mode)

The design's bench checks each of them: the cfg run re-enables each carrier at 0 ppm with
both gains at 0 and judges the error that it keeps after lock, the frame run drives
``frame_sync`` edges 2 to 13 cycles apart and on both sides of the last reference time
that counts for a set, and the scan run resets the top with ``scan_mode`` at 1, reads
``FILL`` at every edge from 2 to 16 after release and runs constant levels through every
bank. The minreset run adds a ``frame_sync`` edge just before ``rst_n`` and a second reset
1 to 8 edges after the first. The lost carriers' scenario is now the last phase of the
resets run, so a release counts it, and the second benches run the design's twelve runs.
The twelve runs take about 18 s together, lines and branches stay at 100%, and the
gate-level runs pass. ``tb/README.rst`` gives the runs and the survivors, and
``runs/mutants-16.rst`` the port records behind them.

Mutants counted by the design's own bench (the release bar is 26 of 30, and 14 of 20 in
control logic):

==================  =====================  =====================  ==========================
Level               release 1.6            release 1.7            survivors in 1.7
==================  =====================  =====================  ==========================
``rxa_carrier``     27 of 30, 18 of 20     27 of 30, 18 of 20     4, 12, 30
``rxa_top``         24 of 30, 15 of 20     27 of 30, 16 of 20     1, 2, 20
``rxa_top_b1k``     25 of 30, 17 of 20     27 of 30, 18 of 20     1, 2, 30
==================  =====================  =====================  ==========================

Mutant 7 (both tops) is caught by the scan run's ``FILL`` reads, 19 (``rxa_top``) by its
constant levels, and ``rxa_top``'s 22 and the derivative's 20 by the cfg run's lock check.
Mutants 1 and 2 are proved equivalent under every input that the specification allows, 30
(derivative) differs only where both branches give a rate of 0, and 20 (``rxa_top``) never
reaches the read register. Their port records equal the design's in every run, the new
phases included.

SRAM access power
-----------------

The sign-off's power analysis weighs each SRAM's clock-pin energy by the probability of
each enable taken alone, and so counts an access at the product of the enable duties. The
plan's section SRAM access power derives each SRAM's access power from the typical
Liberty's energy per read and per write and the accesses of the workload run, and each
configuration adds what the analysis leaves out per instance: 0.938 mW for the partition's
capture buffer, 0.381 mW for each of ``rxa_top``'s sixteen banks and 2.259 mW for each of
the derivative's four. ``make sram-access`` derives the table and fails where a
configuration no longer holds its derived addition. Each power goal rose by exactly the
access power added at its level.

=================  =============  ===========  ============  ===========================
Level (mW)         release 1.6    access       release 1.7   goal, 1.6 to 1.7
                                  added
=================  =============  ===========  ============  ===========================
``rxa_carrier``    10.89          0.94         11.83         13.24 to 14.178
``rxa_top``        67.80          9.85         77.65         70.0 to 79.848
``rxa_top_b1k``    57.58          12.79        70.26         62.0 to 74.788
=================  =============  ===========  ============  ===========================

The derivative's figure of 1.7 is on its new layout, 57.47 mW without the access power.
The figures average the whole workload run, as the analysis does. Over the bench's
workload window alone, where all four carriers are live, the block draws 81.30 mW as
``rxa_top`` and 74.29 mW as the derivative (the integration notes, Power, which give each
level's power by kind for the chip's budget).

Derivative laid out again
-------------------------

The derivative now times ``scan_in`` from the mean clk_ref arrival with clock latency at
both ends, as ``rxa_top`` does, and the top reads these paths 0.105 to 0.179 ns worse than
the flat timing at the slow corner, where release 1.6 read them 0.93 to 1.20 ns better
(``runs/b1k-scan-inputs.rst``). The clock stage now delays the frame stores' read and lane
gates until the lag is reached, and the ECO ends with a function-mode round to 0.85 ns.
From the sign-off and own checks of the release commit's layouts:

=================================================  ===================  ===================
Figure of ``rxa_top_b1k``                          release 1.6          release 1.7
=================================================  ===================  ===================
setup, function mode, slow (ns)                    +0.502               +0.438
hold, function mode, fast (ns)                     +0.045               +0.044
setup at the ports, shift mode, slow (ns)          +1.286               +1.576
hold, shift mode, fast (ns)                        +0.045               +0.044
flat setup, function mode, slow (ns)               +0.920               +0.573
flat hold, function and shift mode, fast (ns)      +0.045, +0.045       +0.044, +0.044
skew within clk_ref, setup and hold (ns)           0.421, 0.585         0.398, 0.622
skew within the test clock, setup and hold (ns)    0.536, 0.556         0.574, 0.604
ratio-path skew, worst (ns)                        0.601                0.678
insertion delay, clk_ref (ns)                      3.668                3.787
hold buffers, share of top cell area               2.29%                2.31%
bank read into its register, two periods (ns)      +7.455               +7.426
top standard-cell area (um2)                       227,716              227,800
=================================================  ===================  ===================

Reference time
--------------

The reference-time bound of both tops ends on the partition views' setup arcs, so it
bounds each Gray copy's route and part of the partition's inside, not the spread of the
four copies. ``make ref-time-spread``, now an own check of both tops, measures the spread
of each bit's arrival at the four partitions' first registers on the flat layout: 0.742 ns
at ``rxa_top`` and 0.835 ns at the derivative at the slow corner, against the 1 ns that the
alignment accuracy assumes (``runs/ref-time-spread.rst``). The bound is unchanged, and both
tops' constraints and the plan say what it holds.

Verdicts
--------

The release commit is 471a9b8. ``make signoff`` in a clean clone of it (release-10, 63
minutes) rebuilt the three levels byte for byte as in the checkout, the partition and
``rxa_top`` as release 1.6's, gave SIGNOFF PASS at ``rxa_carrier`` (29 checks, the lock not
applicable outside the workspace), ``rxa_top`` (30) and ``rxa_top_b1k`` (30), and passed
every own check of both tops. ``signoff run --release`` on the same layouts (rel17b) gives
SIGNOFF PASS at all three levels (30, 31 and 31 checks), with 27 of 30 mutants caught by
the design's own bench at each. CI passed on the release commit in 24.5 minutes, beside
the release runs. ``runs/signoff-release.rst`` records the runs.

IR drop at the new power, both levels added, is 0.241% on VDD and 0.265% on VSS at
``rxa_top`` and 0.482% and 0.427% at the derivative (0.536% and 0.434% in release 1.6),
against 3%.

Listed misses
-------------

- The derivative's bank read takes two clk_ref periods, where the requirements ask for
  one (design review row D1).
- The derivative's ratio-path skew is 0.678 ns against the limit of 0.7 ns, and its hold
  at the fast corner +0.044 ns.
- The sign-off's power averages the whole workload run. Over the workload window alone
  ``rxa_top`` draws 81.30 mW, 1.45 mW over its goal.
- The SRAM access power rests on the typical Liberty alone, and each configuration adds
  the mean of its instances (``rxa_top``'s banks spread from 0.321 to 0.430 mW).
- The constant-level check of the scan run relies on the carriers being admitted in scan
  mode, which the specification does not promise; the run fails if too few level sets are
  seen. The first loop update after a receive reset or an underflow is not checked at the
  ports.
- The derivative's mutants run at sign-off and at a release, not in CI.

Release 1.6
===========

Release 1.6 adds the derivative top ``rxa_top_b1k``, whose frame store is one single-port
1024x64 bank per carrier in place of four 256x64 banks, around the same partition hard
macro, for a lower die cost. It also takes release 1.5's ECO 2 into ``rxa_top``'s RTL and
lays ``rxa_top`` out again from ``rtl/`` on release 1.5's outline, pins and pin order.
Both tops have release 1.5's ports, registers, ``ID`` (0x52584103) and behaviour at every
port, cycle for cycle. The partition's RTL and scripts are release 1.5's, and its layout
is rebuilt byte for byte. The plan's section Derivative rxa_top_b1k derives the
derivative, and rows D1 to D11 of the design review cover its review.

The derivative keeps rxa_top's bank schedule: a packed write of two samples in slot 5
and a read in slot 3 or 7 on each even lane index, the bank select bits becoming the top
two address bits. Its read register loads two clk_ref cycles after the read edge, since
the 1024x64 macro's output takes 7.3 ns at the slow corner, and its lane register loads
at the edge where rxa_top's does. A lane comparison of the two frame stores
(``make compare-frame-store``) found no difference over 400,000 edges in each mode.

Derivative against rxa_top
--------------------------

From the sign-off runs top-signoff-16 and b1k-signoff-1 and the project's own checks, on
the layouts of commit f21e7bf:

=================================================  ================  ================
Figure                                             rxa_top           rxa_top_b1k
=================================================  ================  ================
die (um)                                           3,293.76 x        3,293.76 x
                                                   1,678.32          1,375.92
die area (um2)                                     5,527,983         4,531,950 (-18.0%)
SRAM macros in the block                           20                8
SRAM area at the top (um2)                         1,490,889         1,055,785
top standard-cell area, final (um2)                437,466           227,716
top placed cells                                   18,383            10,289
synthesized top cells                              8,805             5,081
power at the workload, typical (mW)                67.80             57.58
setup, function mode, slow (ns)                    +0.301            +0.502
hold, function mode, fast (ns)                     +0.091            +0.045
setup at the ports, shift mode, slow (ns)          +1.490            +1.286
hold, shift mode, fast (ns)                        +0.088            +0.045
flat setup, function mode, slow (ns)               +0.315            +0.920
flat hold, function and shift mode, fast (ns)      +0.092, +0.057    +0.045, +0.045
bank read into its register, slow (ns)             +1.507 (one       +7.455 (two
                                                   period)           periods)
skew within clk_ref, setup and hold (ns)           0.556, 0.494      0.421, 0.585
skew within the test clock (ns)                    0.603, 0.658      0.536, 0.556
ratio-path skew, worst (ns)                        0.662             0.601
insertion delay, clk_ref (ns)                      3.645             3.668
hold buffers, share of top cell area               2.30%             2.29%
IR drop summed over both levels, VDD and VSS       0.240%, 0.265%    0.536%, 0.434%
spare clusters at the top                          79                55
=================================================  ================  ================

The partition is the same in both: setup +2.069 ns, hold +0.063 ns, 10.89 mW, 1.23% of
hold buffers. Timed in one clk_ref period, the derivative's bank read misses by
0.683 ns (``make bank-read-path-fault-b1k``), which is why it takes two.

By the Liberty's energy per access, the derivative's four banks draw about 12.5 mW
against 6.9 mW for rxa_top's sixteen, while the power analysis, which weighs the macro's
enable states one by one, reads them at 3 to 4 mW and 0.9 mW. The 10.2 mW that the
sign-off shows between the tops is therefore more than the derivative saves.

rxa_top against release 1.5
---------------------------

``rxa_top`` is laid out again from its RTL with ECO 2 in it. The scan inputs are now timed
with clock latency at both ends, as the partition times its own (``runs/scan-inputs.rst``),
the short rows between its bank columns count for the spare cells' reach (two clusters
more, ``runs/spares-reach.rst``), and its routes are extracted with the technology LEF's
cut resistances, as the sign-off's are. Setup at the slow corner is +0.301 ns against
+0.655 ns, hold at the fast corner +0.091 ns against +0.048 ns, power 67.80 mW against
68.02 mW, and hold buffers 2.30% against 1.80%. ``make equiv-release15`` proves its
netlist equal to release 1.5's patched RTL, rebuilt from commit dac9d4d.

Verdicts
--------

The release commit is c9ad74a. In the checkout, ``rxa_carrier``, ``rxa_top`` and
``rxa_top_b1k`` gave SIGNOFF PASS (30 checks each), and every own check of both tops
passed. ``make signoff`` in a clean clone of c9ad74a (release-9, 63 minutes) rebuilt the
three levels byte for byte, gave SIGNOFF PASS at all three and passed every step, and CI
passed on it in 20.8 minutes. ``signoff run --release`` (rel16-bars) gives SIGNOFF PASS at
``rxa_carrier`` and SIGNOFF FAIL at ``rxa_top`` (24 of 30 mutants) and ``rxa_top_b1k``
(25 of 30), on the mutants alone. ``runs/signoff-release.rst`` records the runs.

Listed misses
-------------

- A release counts the design's own bench alone for the mutants: ``rxa_top`` catches 24
  of 30 and ``rxa_top_b1k`` 25 of 30, against the bar of 26 (rel16-bars). Their second
  benches catch 27 and 26. The bench is locked, and ``tb/README.rst`` gives each
  survivor's analysis.
- The lost run stands in each top's second bench, so a release does not count it.
- The derivative's mutants run at sign-off and at a release, not in CI.
- The derivative's bank read takes two clk_ref periods, where the requirements ask for
  one; the 1024x64 macro cannot meet one (design review row D1).

Release 1.5
===========

Release 1.5 puts planned spare cells into both levels, signs that base off, and then
uses the spares for a metal-only functional change on the routed top (ECO 2). The
change gives ``STATUS`` bit 2 the clearing rule of bits 19:16 and moves ``ID`` to
revision 0x03 (the interface specification, Top registers). Both levels keep release
1.4's outlines, pins and pin order. The plan's sections Spare cells and ECO 2 derive
the spares and the change, ``runs/spares-1.5.rst`` and ``runs/eco2.rst`` record the
runs, and rows M1 to M19 of the design review cover the review of both sections.

The base layers alone, without the ECO, are release 1.4's function: bit 2 is cleared at
each clk_ref edge of the clearing write's clk_div4 cycle at which no illegal code is left,
and ``ID`` reads 0x52584102. The patched top is release 1.5's function. Release 1.5 is
built from its release commit, dac9d4d, where ``make signoff`` writes the patched top's
hand-off to ``build/eco2/handoff``.

Spare cells
-----------

Each cluster holds two inverters (sg13g2_inv_2), two NAND2, two NOR2, an AND2, an OR2,
an XOR2, a MUX2, two buffers (sg13g2_buf_2), a delay cell (sg13g2_dlygate4sd3_1), a
scan flop with reset (sg13g2_sdfrbpq_1), four tie-low cells and a free tie-high. The
clusters of the top's port band hold no flop and one tie-low cell fewer.

========================================  ================  ================
Figure                                    partition         top
========================================  ================  ================
clusters                                  22                77 (66 with a flop)
spare cells                               418               1,441
spare area (um2)                          5,030             16,825
share of the final cell area              1.9%              3.8%
utilization added (points)                0.9               0.5
utilization at the floorplan              55.9%             56.0%
utilization at the end (1.4)              64.0% (63.1%)     62.0% (61.2%)
worst distance of a kind from a row       205 um            210 um
========================================  ================  ================

Every row point of each level has each kind within 220 um (the floorplan check). The
spare flops hang on clk_div4 at both levels and sit in reset. The block holds 165
clusters and 36,945 um2 of spares.

ECO 2
-----

The ECO rewires five spares near ``u_align_ctrl`` and ``u_cfg_port`` (an OR2, an
inverter and an AND2 for bit 2, a NOR2 and an OR2 for the revision) and reroutes 15
nets. It changes Metal1 to Metal5 and Via1 to Via4 only. TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer keep the base's shapes.

=================  ====  ========
[frozen] figure    goal  measured
=================  ====  ========
cells_added        0     0
cells_removed      0     0
cells_moved        0     0
cells_resized      0     0
nets_rerouted      20    15
=================  ====  ========

Timing, skew and power
----------------------

From the sign-off runs and the project's own checks (flat timing and skew across both
levels). The patched top reads the base's figures to within a few ps, since the ECO
touches 15 nets of the north strip:

=================================================  ================  ================  ================
Figure                                             1.4               1.5 base          1.5 patched
=================================================  ================  ================  ================
top setup, slow, function mode (ns)                +0.318            +0.655            +0.655
top hold, fast, function mode (ns)                 +0.062            +0.048            +0.048
top setup, slow, shift mode (ns)                   +0.788            +0.901            +0.901
top hold, fast, shift mode (ns)                    +0.057            +0.054            +0.054
partition setup, slow, function mode (ns)          +2.042            +2.069            (base)
partition hold, fast, function mode (ns)           +0.102            +0.063            (base)
flat setup, slow, function mode (ns)               +0.338            +0.832            +0.831
flat hold inside a partition, fast (ns)            +0.085            +0.087            +0.087
flat hold, function mode, fast, top (ns)           +0.064            +0.051            +0.051
flat hold, shift mode, fast (ns)                   +0.043            +0.056            +0.056
skew within clk_ref, setup and hold (ns)           0.590, 0.495      0.623, 0.506      0.623, 0.506
skew within the test clock (ns)                    0.606, 0.600      0.636, 0.525      0.636, 0.525
clk_div2 into clk_ref at hold, skew (ns)           0.583             0.498             0.498
insertion delay from the clk_ref pin (ns)          3.77              3.58              3.58
``scan_en``, worst end in shift mode (ns)          +17.3             +16.8             (base)
hold buffers, partition and top                    1.29%, 1.86%      1.23%, 1.80%      (base), 1.80%
power at the workload, typical (mW)                67.004            68.023            68.023
IR drop summed, VDD and VSS                        0.267%, 0.309%    0.232%, 0.247%           0.232%, 0.247%
=================================================  ================  ================  ================

The base's ``scan_en`` trees are those of release 1.4, four levels in the partition
(197, 25, 4 and 1 buffers) and five at the top. The top's power rises by 1.0 mW, of it
the spare flops' clock branches on clk_div4 and their clock pins. With the spare flops on
clk_ref the top read 69.6 mW (``runs/spares-1.5.rst``). The partition's own hold fell
from 0.102 to 0.063 ns at sign-off, and the top's function-mode hold from 0.062 to
0.048 ns. The new ratio crossing of the ECO, ``u_cfg_port/recovered_clear`` into
``u_align_ctrl/clear_seen``, reads 6.031 ns of setup and 0.111 ns of hold in the
flat design (doc/ratio_crossings.rst).

Sign-off
--------

===================  ==============  ==================================================
Configuration        Verdict         Run
===================  ==============  ==================================================
``rxa_carrier``      SIGNOFF PASS    carrier-signoff-14 (29 checks, ``--record``)
``rxa_top``          SIGNOFF PASS    top-signoff-15 (30 checks, ``--record``)
``rxa_top_eco2``     SIGNOFF PASS    eco2-signoff-3 (31 checks, ``--record``)
===================  ==============  ==================================================

Every check of the project's own passed on the base and on the patched top at the
release commit: flat timing in both modes at every corner, skew
and insertion delay in both modes, the crossing table, hold buffers, utilization,
TopMetal2 spacing, IR drop summed over both levels, the floorplan, scan and spare-cell
checks (with the ECO's spares in use listed), the scan shift simulation through every
chain, the four-state simulation, the recovery run of the checkout and of the patched
copy, the patched bench's broken copies and its failure on release 1.4's RTL, the
partition's second bench and the mutant proofs, each with its broken-input case. The
release runs are recorded in ``runs/signoff-release.rst``. ``signoff run --release``
(release15-bars) passes at ``rxa_carrier`` (27 of 30 mutants by the design's own bench)
and gives SIGNOFF FAIL at ``rxa_top`` and ``rxa_top_eco2`` on the mutants alone, 24 of
30 against 26.

The release commit is dac9d4d. A clean clone's ``make signoff`` on it (release-8, 72 min)
rebuilt both levels and the patched top byte for byte as signed off, gave SIGNOFF PASS at
all three configurations and passed every step. CI passed on it in 20.7 min.

Listed misses
-------------

* Release mutants at the top, by the design's own bench: 24 of 30 against 26 at the base
  and at the patched top, with the six survivors of releases 1.3 and 1.4 (1, 2, 7, 19,
  20 and 22), none in logic that the ECO changes (``runs/mutants-release.rst``). The top's list holds the twelve runs that the sign-off
  takes, so the second bench, which catches 27 of 30, does not count at a release.
* The lost run counts for the top's coverage, mutant and gate-level runs but not at a
  release, because it stands in the second bench.
* The patched copy's mutants run at sign-off and at a release but not in CI.
* The partition's sign-off hold (+0.063 ns) and the top's function-mode hold
  (+0.048 ns) are thinner than release 1.4's (+0.102 and +0.062 ns). The flat margins
  of the plan's Margins at 56% hold.
* The channels between the top's bank columns stand up to 231 um from a spare cluster,
  beyond the 220 um reach, and the port band has no spare flop.

Release 1.4
===========

Release 1.4 has the function of release 1.3, which is now in the RTL and the bench, and
lays out both levels again in outlines sized at 56% utilization, the start that the
specification sets for die cost. Release 1.3 kept the outlines of release 1.1, in which
the clock-gated netlists gave only 54.2% and 55.2%. The plan's section Floorplan derives
the new outlines, and ``runs/area-1.3.rst`` gives the area of release 1.3 by kind and by
the stage that added it. Releases 1.3 and 1.2 are built from their own release commits
(see the README).

Outlines
--------

========================================  ======================  ======================
Figure                                    1.3                     1.4
========================================  ======================  ======================
partition outline (um)                    799.68 x 744.66         799.68 x 721.98
partition die area (um2)                  595,490                 577,353 (-3.0%)
partition utilization at the floorplan    54.2%                   55.9%
partition utilization at the end          60.7%                   63.1%
top outline (um)                          3,293.76 x 1,712.34     3,293.76 x 1,678.32
top die area (um2)                        5,640,037               5,527,983 (-2.0%)
top utilization at the floorplan          55.2%                   56.0%
top utilization at the end                60.9%                   61.2%
========================================  ======================  ======================

The partition keeps its width, which the bank column above it sets, and gives 189 rows in
place of 195. The top keeps its width, four partitions and three 24.96 um channels, and
its north strip gives the rest, 173.78 um in place of 185.12 um. The partition's pin order
and the x positions of its pins are unchanged. The function is that of release 1.3.

Cell area by kind
-----------------

==============================  ================  ================  ================  ================
Kind (um2)                      partition 1.3     partition 1.4     top 1.3           top 1.4
==============================  ================  ================  ================  ================
logic                           132,219           132,177           36,760            36,368
registers                       98,930            98,916            266,512           266,407
clock gates                     555               555               2,252             2,252
clock tree                      7,261             7,515             46,568            47,775
hold buffers and delay cells    2,252             3,358             22,181            7,733
repair, port and tree buffers   13,470            15,177            39,167            42,579
tie cells                       1,880             1,887             9,653             9,464
antenna diodes                  446               446               2,569             2,498
all standard cells              257,013           260,033           425,662           415,075
==============================  ================  ================  ================  ================

The top's hold buffers fall from 5.21% to 1.86% of its cell area (the project's goal is
2.5%, release 1.1 had 2.01%). The layout now repairs hold only at the ends that miss the
margin, at 0.05 ns in function mode and 0.10 ns in shift mode, and the output bus leaves
through 176 delay cells, because in shift mode its registers take the test clock before
the mean arrival that the port budgets count from (``runs/layout-1.4.rst``). The
partition's hold buffers grow by the repair of its paths between clock pins to 0.19 ns
beyond the uncertainty in function mode. Both levels drive ``scan_en`` through a planned
tree of buffers, in place of the chains that repair built.

Timing, skew and power
----------------------

From the sign-off runs and the project's own checks (flat timing and skew across both
levels):

=================================================  ================  ================
Figure                                             1.3               1.4
=================================================  ================  ================
top setup, slow, function mode (ns)                +0.419            +0.318
top hold, fast, function mode (ns)                 +0.082            +0.062
top setup, slow, shift mode (ns)                   +0.331            +0.788
top hold, fast, shift mode (ns)                    +0.072            +0.057
``scan_en`` to partition 3, shift setup (ns)       +0.331            +18.690
partition setup, slow, function mode (ns)          +1.954            +2.042
partition hold, fast, function mode (ns)           +0.082            +0.102
flat hold inside a partition, fast (ns)            +0.034            +0.085
flat hold, shift mode, fast (ns)                   +0.073            +0.043
skew within clk_ref, setup and hold (ns)           0.665, 0.609      0.590, 0.495
skew within the test clock (ns)                    0.563, 0.655      0.606, 0.600
skew at ratio-path registers, worst (ns)           0.671             0.583
insertion delay from the clk_ref pin (ns)          3.61              3.77
power at the workload, typical (mW)                66.181            67.004
IR drop summed, VDD and VSS                        0.228%, 0.322%    0.267%, 0.309%
=================================================  ================  ================

The top's worst shift-mode setup is now the route from partition 0's last chain output to
``scan_out`` on the east edge, bounded at 19.0 ns. The flat hold inside a partition was
``u_farrow_interp/mu_taken`` in 1.3 and is ``u_farrow_interp/smp_valid`` in 1.4.

Sign-off
--------

===================  ==============  ==============================================
Configuration        Verdict         Run
===================  ==============  ==============================================
``rxa_carrier``      SIGNOFF PASS    carrier-signoff-10 (30 checks)
``rxa_top``          SIGNOFF PASS    top-signoff-12 (30 checks, ``--record``)
===================  ==============  ==============================================

Every check of the project's own passes: flat timing in both modes at every corner,
skew and insertion delay in both modes, the crossing table, hold buffers at both levels
(the top's against the project's 2.5% goal as well), utilization, TopMetal2 spacing, IR
drop summed over both levels, the scan shift simulation through every chain, the
four-state simulation, the recovery run, the partition's second bench and the mutant
proofs, each with its broken-input case. ``signoff run --release`` passes at
``rxa_carrier`` (27 of 30 mutants by the design's own bench) and gives SIGNOFF FAIL at
``rxa_top`` on the mutants alone, 24 of 30 against 26 (release14-bars-2).

The release commit is 29229a8. A clean clone's ``make signoff`` on it (release-7) rebuilt
both layouts byte for byte as signed off, gave SIGNOFF PASS at both levels and passed
every step.

Listed misses
-------------

* Release mutants at the top, by the design's own bench: 24 of 30 against 26, with the
  survivors 1, 2, 7, 19, 20 and 22 of release 1.3, none in logic that this release
  changed. Five change no output in any run of the bench and 22 changes them only within
  what the specification allows, and the top's list holds the twelve runs that the
  sign-off takes, so the locked bench cannot gain a run for them
  (``runs/mutants-release.rst``).
* The lost run counts for the top's coverage, mutant and gate-level runs but not at a
  release, because it stands in the second bench.

Release 1.3
===========

Release 1.3 adds the lost-carrier flags of ``STATUS`` (bits 19:16) and revision 0x02 of
``ID`` (0x52584102) as a functional ECO on the routed top of release 1.2. The partitions,
the block's ports, pins, pin order and outline, the placement of every cell of release 1.2
and its clock tree stay as they are. At the release commit, 142848d, ``make`` builds
release 1.2 byte for byte and runs the ECO as a scripted stage on its routed top (the plan,
section ECO 1). Release 1.3 is built from that commit.

Change
------

* ``STATUS`` bits 19:16: bit 16 + c is set when carrier c is dropped for any cause other
  than a write to the top's ``CTRL`` or ``rst_n``: a missing ``smp_valid`` in an output
  slot (a receive reset, a carrier's own loop disabled, an unlocked loop), the aligner's
  recovery from an illegal state code, or an illegal admission code. Each bit stays set
  until a write of 1 to it, and a loss in any clk_ref cycle of the clearing write's
  clk_div4 cycle is kept (the interface specification, Lost carriers).
* ``ID`` reads 0x52584102.
* Every port matches release 1.2 cycle for cycle in every bench run that both releases
  have, apart from the data word of ``STATUS`` and ``ID`` read responses (the port
  comparison of the release commit).
* The bench gains the lost run (``+test=lost``), which aims losses at each clk_ref edge
  of a clearing write that a port can reach, and checks in every run that reads
  ``STATUS``; the recovery run checks the flags after each deposited code, at every
  edge around a clearing write. The lost run stands in the ECO configuration's second
  bench, because the design's list already holds the twelve runs that the sign-off
  takes.

The ECO
-------

=========================================  =========
Figure (sign-off's frozen check)           Value
=========================================  =========
cells added                                123
cells removed (dead read multiplexers)     37
cells moved or resized                     0
nets rerouted                              552
=========================================  =========

Of the 198 gates in the new and changed registers' cones, 83 are copied and the rest
are taken from the routed top, where random simulation of both netlists shows the same
function and the equivalence check proves it. The ten new registers hang on two new
leaf buffers, 19 nets of release 1.2 with little setup slack give the new loads a buffer
of their own, and repair added a few setup and hold cells. The ``[frozen]`` table
(ports, pins, pin order, outline, placement, clock tree) passes with the new registers,
the two leaf buffers and the 37 removed cells listed as its exceptions
(``runs/eco1.rst``).

Timing, skew and power
----------------------

The patched top against the top of release 1.2, from the sign-off runs and the project's
own checks (flat timing and skew across both levels):

==============================================  ================  ================
Figure                                          ``rxa_top`` 1.2   patched top 1.3
==============================================  ================  ================
setup, slow, function mode (ns)                 +0.448            +0.419
hold, fast, function mode (ns)                  +0.095            +0.082
setup, slow, shift mode (ns)                    +1.464            +0.331
hold, fast, shift mode (ns)                     +0.073            +0.072
skew within clk_ref, setup and hold (ns)        0.623, 0.536      0.665, 0.609
skew within the test clock (ns)                 0.574, 0.642      0.563, 0.655
skew at ratio-path registers, worst (ns)        0.650             0.671
insertion delay from the clk_ref pin (ns)       3.58              3.61
power at the workload, typical (mW)             66.047            66.181
hold buffers, share of cell area                5.22%             5.21%
IR drop summed, VDD and VSS                     0.228%, 0.256%    0.228%, 0.322%
==============================================  ================  ================

The shift-mode setup of the patched top is the ``scan_en`` tree into partition 3, whose
nets gained the new registers' scan enables.

Sign-off
--------

===================  ==============  ==============================================
Configuration        Verdict         Run
===================  ==============  ==============================================
``rxa_carrier``      SIGNOFF PASS    carrier-signoff-8, release-6
``rxa_top``          SIGNOFF PASS    top-signoff-9, release-6
``rxa_top_eco1``     SIGNOFF PASS    eco1-signoff-1 (``--record``), release-6
===================  ==============  ==============================================

The release commit is 142848d. A clean clone's ``make signoff`` on it (release-6) rebuilt
release 1.2 byte for byte and the patched top as signed off, and passed every step.
``signoff run --release`` passes at ``rxa_carrier`` (27 of 30 mutants by the design's own
bench, with its new overflow run) and gives SIGNOFF FAIL at ``rxa_top`` and
``rxa_top_eco1`` on the mutants alone, 24 of 30 against 26 (release-6-bars).

Listed misses
-------------

* Release mutants at the top and the ECO's configuration, by the design's own bench: the
  six survivors change no output in any run of the bench, or only within what the
  specification allows, and the top's list holds the twelve runs that the sign-off takes
  (``runs/mutants-release.rst``).
* The lost run counts for the ECO configuration's coverage, mutant and gate-level runs but
  not at a release, because it stands in the second bench.
* The top's Liberty views were not written again for release 1.3.
* The partition's utilization stays 54.2% in the frozen outline of release 1.1.

Release 1.2
===========

Release 1.2 lowers the block's power at the bench's workload from 86.36 mW to 66.05 mW
(goal 70.0 mW) at the same function, clocks, outline and targets. It takes the layouts of
commit 3c6b4b1: the partition of carrier-route-5 and the top of top-route-50, which the
release commit b98e48c leaves unchanged. The RTL is frozen again at the release commit. A
clean clone's ``make signoff`` on the release commit (release-4) rebuilt both layouts byte
for byte, passed the sign-off's record check at both levels and passed every step.

Changes from 1.1
----------------

* Registers that seldom load are clocked through clock gates, one gate per group of
  registers under one enable: 88 gates over 3,700 registers at the top, 18 over 750 in
  each partition (the plan, section Clock gating, and ``runs/power-gating.rst``). Where
  an enable is derived from a request, an RTL assertion checks in every bench run that
  the gated register holds what the ungated one would have taken. Every port of the top
  matches release 1.1 cycle for cycle in every bench run (the port comparison of the
  release commit).
* The clock trees are built behind the gates first, then behind the bank wrappers' muxes,
  then from the roots, and each gate is placed at its registers. Scan chains pass the
  gates without lockup latches, and every gate's test enable is ``scan_en``.
* The reference reset reaches its clears through a placed buffer tree (arrival spread
  5.43 to 0.73 ns, recovery +0.48 to +5.51 ns), and repeaters on tight paths are sized
  for their wires (``runs/top-reset-repeaters.rst``).
* The partition has a second bench, ``tests/benches/carrier_checks.sv``, whose checks
  at the capture buffer, the feeder and the partition pins bring its mutants to 27 of 30.
* The top's surviving mutants are proved equal to the design in scan capture as well as
  in function mode.
* The skew check measures at registers and SRAM clock pins and leaves out clock-gate
  enables, which the clock-gating checks hold; the crossing table lists them.
* The integration notes give the block's power by level and kind and the IR drop at it.

Power
-----

==================================  ===========  ===========  ==========  ==========
Figure (typical corner, workload)   carrier 1.1  carrier 1.2  top 1.1     top 1.2
==================================  ===========  ===========  ==========  ==========
``power_mw``                        13.243       10.707       86.363      66.047
``clock_power_mw``                  2.625        1.819        13.921      12.509
``sequential_power_mw``             5.472        4.158        16.957      8.416
``workload_energy_nj``              2,478.5      2,003.8      16,162.8    12,360.6
==================================  ===========  ===========  ==========  ==========

The top's figures hold the four partitions at their own run's figure.

Sign-off
--------

========================  ==============  ====================================================
Level                     Verdict         Run
========================  ==============  ====================================================
``rxa_carrier``           SIGNOFF PASS    carrier-signoff-7, 28 checks passed
``rxa_top``               SIGNOFF PASS    top-signoff-8, 29 checks passed
========================  ==============  ====================================================

Both levels are signed off, on the layouts of commit 3c6b4b1, with power at 66.05 mW
(goal 70.0) and 10.71 mW (goal 13.24). ``signoff run --release`` gives SIGNOFF FAIL at
both levels on the mutants alone, since a release counts the design's own bench: 25 of 30
in the partition and 24 of 30 at the top, against 26 (release-4-bars). Every other check
passes there, the record included. The partition's second bench catches 27 of 30, and
the top's three survivors are proved equal to the design in function mode and in scan
capture (``runs/top-mutant-proofs.rst``).

Misses and weaknesses:

* The partition starts at 54.2% utilization in the frozen outline of 1.1, under the 56%
  that sized it, since its gated netlist is smaller. The outlines are kept.
* In the bench's run from a random start the partitions' ``smp_data`` differs from
  release 1.1 while ``smp_valid`` is low, because the start values follow the renamed
  registers. Every other port comparison matches cycle for cycle.
* Thin margins: flat hold +0.034 ns at the fast corner inside a partition, the top's hold
  +0.073 ns, and 0.05 ns of ratio-path skew margin.
* The SRAM wrappers' launch registers stay ungated, and their trees draw 6.7 mW.

Targets met on these layouts, from the sign-off runs and the own checks: skew within
clk_ref 0.623 ns and within the test clock 0.642 ns, ratio-path skew at most 0.650 ns,
insertion delay 3.58 ns, hold buffers 0.88% and 5.22%, IR drop 0.228% (VDD) and 0.256%
(VSS) summed, DRC and LVS clean, coverage 100% at both levels. The run record is
``runs/signoff-release.rst``.

Release 1.1
===========

Release 1.1 takes the layouts of commit 0a29b6a: the partition of carrier-route-4 and
the top of top-route-48, which the release commit 26c9ad8 leaves unchanged. The RTL is
that of release 1.0, frozen at commit 73ce2a9. A clean clone's ``make signoff`` on the
release commit (release-3) rebuilt both layouts bit for bit, passed the sign-off's record
check at both levels and passed every step.

Changes from 1.0
----------------

* Each partition's ECO times shift mode with a clock on each of its clock pins and
  repairs hold between pins with 0.15 ns of tolerance (224 cells). The top now aligns
  the partitions' divided pins with their clk_ref pins in shift mode instead of leading
  them by 0.08 ns, and the skew within the test clock falls from 0.783 ns to 0.550 ns:
  the one own check that 1.0 missed now passes (``runs/top-clock-skew.rst``).
* The top's global placement keeps none of its repairs, and each tie net is shared out
  over tie cells of up to eight neighbouring loads. The top places 20,063 cells instead
  of 24,022 in 1.0, with 410,559 um2 of cells instead of 442,436
  (``runs/top-cell-growth.rst``).
* The integration notes state the partition's shift-mode pin tolerance, which a new top
  must keep.
* The interface specification states that ``out_frame`` stays low from ``rst_n`` until
  the first ``frame_sync`` rising edge, also while no set is offered, and the bench
  checks it. The top's mutants rise from 24 to 25 of 30.
* ``make mutant-proofs`` proves each of the five surviving mutants equal to the design
  under every input sequence that the specification allows (``runs/top-mutant-proofs.rst``),
  and ``make signoff-own`` runs it with its failing cases.

Sign-off
--------

========================  ==============  ====================================================
Level                     Verdict         Run
========================  ==============  ====================================================
``rxa_carrier``           SIGNOFF PASS    carrier-signoff-6 and release-3, 29 checks passed
``rxa_top``               SIGNOFF OPEN    top-signoff-7 and release-3, 29 checks passed,
                                          mutants open
========================  ==============  ====================================================

``rxa_top`` is not signed off. Its one open check is the mutants: 25 of 30 caught with
the bench and its second copy that checks at the SRAM macros, against a bar of 26, and
22 of 30 by the design's own bench, which a release counts. The five survivors are
proved equal to the design under the specified environment; ``signoff/pending`` gives
each one's reason. ``signoff run --release`` gives SIGNOFF PASS for ``rxa_carrier`` (30
checks) and SIGNOFF FAIL for ``rxa_top`` on the mutants alone (release-3-bars). Every check of the project's own passes (``make signoff-own``), with
each broken-input case failing as it must. The run record is ``runs/signoff-release.rst``.

Measured targets
----------------

From the sign-off runs above and the own checks on the same layouts, at the slow corner
with 5% OCV, hold also at the fast corner:

========================================================  ==========  ===============  ===============
Target                                                    Limit       ``rxa_carrier``  ``rxa_top``
========================================================  ==========  ===============  ===============
setup, function mode (ns)                                 >= 0        +2.027           +0.137
hold, function mode (ns)                                  >= 0        +0.094           +0.115
setup, shift mode (ns)                                    >= 0        +11.888          +8.855
hold, shift mode (ns)                                     >= 0        +0.055           +0.094
flat timing, both levels, setup and hold (ns)             >= 0        -                +0.155, +0.075
skew within a domain, function mode, worst (ns)           <= 0.7      -                0.513
skew within the test clock, shift mode, worst (ns)        <= 0.7      -                0.550
skew at ratio-path registers, worst (ns)                  <= 0.7      -                0.584
insertion delay, late-derated (ns)                        <= 5.1      -                3.532
hold buffers, share of cell area                          < 10%       0.94%            2.01%
static IR drop, both levels added, VDD and VSS            <= 3%       -                0.293%, 0.407%
die (um)                                                  frozen      799.68 x 744.66  3,293.76 x 1,712.34
utilization at the floorplan                              56%         55.9%            55.8%
throughput, sets per 1,000 clk_div4 cycles                1000        1000             1000
========================================================  ==========  ===============  ===============

Known limitations
-----------------

* ``rxa_top`` is not signed off: the mutants stay open as above.
* The top's setup margin is thinner than in 1.0: +0.137 ns at sign-off (1.0: +0.325 ns)
  and +0.155 ns in the flat timing, at ``u_ref_timer``'s Gray copy of the reference
  time. The skew margin is 0.116 ns at the worst figure, and placements that differed
  slightly moved skew figures by up to 0.19 ns.
* The partition's shift-mode pin tolerance is checked only by the flat timing of this
  top; the partition's own sign-off times its pins as one clock.
* The limitations of 1.0 below on the recovery run, the shift-mode views, the views'
  parasitics and chip-level checks stand as they were.

Release 1.0
===========

Release 1.0 of frascati-rxa is the four-carrier receive capture aligner in IHP SG13G2
at 122.88 MHz: the carrier partition ``rxa_carrier``, hardened once and placed four
times, and the top ``rxa_top`` with its sixteen frame banks. The RTL is frozen at
commit 73ce2a9 and the layouts are those of top-route-46 (commit 312c5fa), which the
release commit 9dc4e0b leaves unchanged. A clean clone's ``make signoff`` on the release
commit (release-1) rebuilt both layouts bit for bit and passed the sign-off's record
check at both levels. The partition's layout is bit for bit that of commit
09a3edd.

Sign-off
--------

========================  ==============  ====================================================
Level                     Verdict         Run
========================  ==============  ====================================================
``rxa_carrier``           SIGNOFF PASS    carrier-signoff-5, 29 checks passed
``rxa_top``               SIGNOFF OPEN    top-signoff-6, 29 checks passed, mutants open
========================  ==============  ====================================================

``rxa_top`` is not signed off. Its one open check is the mutants: 24 of 30 caught with
the bench and its second copy that checks at the SRAM macros, against a bar of 26, and
20 of 30 by the design's own bench, which a release counts. The six survivors change no
port and no specified register in any legal sequence. ``signoff/pending`` gives each
one's reason. ``signoff run --release`` gives SIGNOFF PASS for ``rxa_carrier`` (30
checks) and SIGNOFF FAIL for ``rxa_top`` on the mutants alone, 21 of 30 by the design's
own bench. Every check of the project's own passes but the skew in shift mode:
flat timing of both levels in both modes at every corner, clock skew and insertion
delay in function mode, hold-buffer share, utilization, summed IR drop, TopMetal2
spacing, the scan shift through all 24 chains, the four-state runs and the recovery
run, each with its broken-input cases. In shift mode the skew within the test clock is
0.783 ns at hold against 0.7 ns, listed in ``signoff/pending`` as ``clock-skew-shift``. The run
record is ``runs/signoff-release.rst``.

Measured targets
----------------

From the sign-off runs above and the own checks on the same layouts, at the slow corner
with 5% OCV, hold also at the fast corner:

========================================================  ==========  ===============  ===============
Target                                                    Limit       ``rxa_carrier``  ``rxa_top``
========================================================  ==========  ===============  ===============
setup, function mode (ns)                                 >= 0        +2.027           +0.325
hold, function mode (ns)                                  >= 0        +0.071           +0.098
setup, shift mode (ns)                                    >= 0        +11.890          +7.302
hold, shift mode (ns)                                     >= 0        +0.055           +0.098
flat timing, both levels, setup and hold (ns)             >= 0        -                +0.339, +0.033
skew within a domain, function mode, worst (ns)           <= 0.7      -                0.591
skew within the test clock, shift mode, worst (ns)        <= 0.7      -                **0.783**
skew at ratio-path registers, worst (ns)                  <= 0.7      -                0.615
insertion delay, late-derated (ns)                        <= 5.1      -                3.677
hold buffers, share of cell area                          < 10%       0.12%            1.56%
static IR drop, both levels added, VDD and VSS            <= 3%       -                0.283%, 0.337%
die (um)                                                  frozen      799.68 x 744.66  3,293.76 x 1,712.34
utilization at the floorplan                              56%         55.9%            55.8%
throughput, sets per 1,000 clk_div4 cycles                1000        1000             1000
========================================================  ==========  ===============  ===============

The contents
------------

``make handoff`` builds, from a clean checkout, for both levels: GDS, the LEF abstract,
Liberty views at the slow, typical and fast corners in function and in shift mode, the
final netlist, SPEF at each corner, the SDC of each mode and the pin order of each
level. The integration notes say how to use them, and ``doc/ratio_crossings.rst`` lists
every ratio crossing with its worst slacks and clock-arrival difference. The
floorplan pictures and the top's clock-arrival map are in ``doc/images``.

Known limitations
-----------------

* ``rxa_top`` is not signed off: the mutants stay open as above.
* In shift mode the skew within the test clock misses the limit at 0.783 ns, from
  ``cfg_port``'s clk_div4 registers into ``align_ctrl``. One divided root serves the
  partitions' clk_div4 pins, which lead their clk_ref pins by 0.08 ns for the
  partitions' synchronizers from the receive domain, and the top's clk_div4 registers.
  Shift-mode setup and hold are met.
* The recovery from illegal state codes is tested by ``make sim-recovery``, whose
  injector reaches inside the design. The sign-off's bench may not, and its mutant
  builds have no internal names, so the run stands outside the sign-off and the
  coverage exclusions of those recovery branches stay. A code in the last clk_ref cycle
  of a clk_div4 period was not simulated.
* The skew margins are thin in places (0.085 ns from clk_div2 into clk_ref at hold,
  0.087 ns from clk_div4 into clk_ref at hold), and placements that differed slightly
  moved them by up to 0.1 ns.
* At the top some 3,300 tie cells and 7,000 repair buffers from the global placement
  are growth that the layout calls for. Three tried fixes each missed a target, so
  they are not in the flow (``runs/top-cell-growth.rst``).
* The top's sign-off times shift mode with the partitions' function-mode views, since
  it takes one view per corner for all modes. The shift-mode paths that those views
  cannot show rest on the flat timing.
* The partitions' timing views are timed on nominal parasitics, while the hand-off SPEF
  is at each corner's RC.
* No chip-level check with the block in place was run: no chip IR drop, antenna or DRC,
  and no silicon.
