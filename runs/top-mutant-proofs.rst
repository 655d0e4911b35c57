Top: equivalence proofs of the surviving mutants
================================================

The sign-off's mutant run of rxa_top on the clock-gated RTL of release 1.2 caught
27 of the 30 mutants that it drew, above the bar of 26, so the pending row for the
top's mutants goes. The three survivors are the ones that also survived release
1.1. Each one is compared with the design by a formal proof, in the smallest group
of units that holds the mutated register and every unit that reads it, under the
environment that the interface specification allows, in function mode and in scan
capture. You repeat the proofs with::

    make mutant-proofs
    make mutant-proofs-fault
    make mutant-proofs-scan
    make mutant-proofs-scan-fault

Correction (release 1.3). The proof named 22 does not cover the sign-off's mutant 22.
``tests/mutants/m22.patch`` sets ``error_valid`` in the loop's disabled branch, while the
sign-off's mutated netlist loads ``error_valid`` with 1 in every clk_div4 cycle while the
carrier is enabled, as a replay of that netlist in every bench run shows
(``runs/mutants-release.rst``). That mutant changes the outputs within what the
specification allows: carrier 3 locks one output early and lane 3 moves by 1 LSB at
times. It stays a survivor, and the proofs below hold only for the changes that their
patches make. Mutants 1 and 2 match their patches.

The rules are in ``scripts/mutant_proofs.mk``. ``MUTANT_PROOF_RTL`` names another RTL
folder and ``MUTANT_PROOF_OUT`` another build folder. ``scripts/mutant_proof.py``
runs one proof. It copies the RTL folder twice into ``build/mutant-proofs/NAME``,
applies ``tests/mutants/NAME.patch`` to the second copy, elaborates the group from
each copy, and joins both in the check ``tests/mutants/GROUP_check.sv``, which
compares the group's outputs in every clk_ref cycle. A group is named by its
modules, which the script finds in every file of the RTL folder. A patch applies by
its context lines at any offset, but with no fuzz, and it must change a module that
the group holds in two copies. Units in front of the group, which the mutation
cannot reach, are elaborated once and feed both copies. The proof is unbounded, by
property-directed reachability (``abc pdr`` in sby). A bound reached without a
proof, a time-out or a tool error fails. Each run also reaches eight cycles after a
reset in a cover run, so that the assumptions are seen to leave room for operation.

The rate loop group holds both multipliers of the PI filter in each copy, and
reachability alone does not finish it in 10 minutes. For mutants 1 and 22 every
register of the mutant copy but the mutated one is therefore driven from its partner
in the original copy, and the run proves that the two next states are equal in every
cycle. Since a pair starts equal, or with its clear value in both copies, it then
stays equal, and the copies share their logic. k-induction (``smtbmc z3``) runs
beside the reachability proof, in function mode with the invariants in
``tests/mutants/m01_invariants.sv`` and ``m22_invariants.sv``: the clk_div2 reset
synchronizer and the window's ``phase_toggle`` in step with the reference time, and
the states in which the mutated register may differ. The same run proves every
invariant. A failing run of this kind can end on a register pair that differs
before any output does, so its trace must be read before a mutant is called
different.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change (sign-off's description)
     - Patch
   * - 1
     - ``rate_loop.sv``: bit 1 of the constant inverted in the ``!active`` branch of
       ``advance``, so an inactive loop loads 2
     - ``m01.patch``
   * - 2
     - ``ref_timer.sv``: ``sync_prev`` is never reset
     - ``m02.patch``
   * - 22
     - ``rate_loop.sv``: ``error_valid`` stuck at 1 in the ``!enable`` branch
     - ``m22.patch``

Mutant 2 is mutant 3 of the release 1.1 draw, and its patch is that one with the
line numbers of the current RTL. The other two keep their numbers.

Environment
-----------

Every assumption is one that the specification states. Where the model allows
more than the specification, the proof covers more.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - ``rst_n`` is low in the first cycle and, each time it is asserted, stays low
       for 16 clk_ref cycles
     - interface specification, Resets (minimum length)
   * - clk_div4 rises at the clk_ref edges where ``ref_time`` is 2 modulo 4
     - interface specification, Frame banks and alignment, Schedule (slots 0 and 4
       start at clk_div4 rising edges)
   * - clk_div2 rises at the clk_ref edges where ``ref_time`` is even, both divided
       clocks rise first at the same edge, and every clk_div4 edge is a clk_div2 edge
     - interface specification, Clocks
   * - while the reference reset is in effect, the divided clocks may rise at any
       clk_ref edge (the specification stops them within 8 cycles)
     - interface specification, Clocks and Resets
   * - ``scan_mode`` and ``scan_en`` are 0
     - interface specification, Clocks (functional operation)
   * - every other input of the group is free in every cycle
     - no assumption

The model has one clock step per clk_ref rising edge. A register on a divided clock
is clocked on clk_ref with its edge as the enable, and takes the values from before
the edge, as the balanced trees give it. A register behind a clock gate takes the
gate's enable as well. The proofs model the kit's gate (``sg13g2_slgcp_1``) from its
Liberty function in ``tests/mutants/clock_cells.sv``: its latch holds the enable
from before the edge, so in this model the gate is an AND of the clock with the
enable or the test enable. ``rst_n`` changes at clk_ref edges, and an asynchronous
clear acts in the cycle in which it asserts. A register without a clear powers up
alike in both copies, at a value that is otherwise free. A register with a clear
powers up free in each copy, because ``rst_n`` is low in the first step and the
register shows its clear value until it is loaded. The design's reset
synchronizers, reference timer and divided-clock resets are modelled as the RTL has
them.

Groups
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Group, in two copies
     - Shared in front
     - Compared in every cycle
   * - 1 and 22
     - ``sample_feeder``, ``farrow_interp``, ``rate_loop``, ``carrier_regs``
     - ``reset_gen``, ``ref_timer``
     - ``read_request``, ``div4_rising``, ``smp_valid``, ``smp_frame``,
       ``cfg_rdata``, ``overflow_ack``, and the registers that feed the
       interpolator's datapath
   * - 2
     - ``ref_timer``
     - reference reset synchronizer
     - every output of ``ref_timer``
   * - fault cases only
     - ``cfg_port``; ``bank_writer`` of pair 1; ``align_ctrl``
     - ``reset_gen`` and ``ref_timer``; reference reset synchronizer and
       ``ref_timer`` for the other two
     - every output of the unit; for the bank writer, bank enables in every cycle,
       address and data in a cycle with a write

``smp_data`` is the end of the interpolator's pipeline, which has no feedback. The
loop group compares the registers that feed it instead: the window's I and Q
words, ``mu_taken``, the four mu stages ``g_horner[m].mu_stage`` and
``phase_toggle``, whose value gives the enables of the pipeline's gated output
registers. The pipeline then drops out of the model. The mu stages are on the
list because their clock gates also open while the window is inactive, so they
are not a plain delay of ``mu_taken``. The elaboration holds each of the window's
I and Q arrays in one register named after entry 0 (``window_i[0]``,
``window_q[0]``), so those two names cover every entry. The bank writer's outputs
are compared where the frame bank's input registers take them: they load on the
falling edge inside the request cycle, and the macro reads address and data only
with a request.

Every unit of the RTL now has a ``scan_en`` port for its clock gates' test enable,
and every check and group ties it to 0. The first run on the clock-gated RTL left
it open in the loop group, where the elaboration made it an unknown value: every
gate of the group could then open at will, and mutant 1's run failed in its base
case at step 0 on the window registers. An open ``scan_en`` cannot make a proof
pass wrongly, because a proof with it free also covers the value 0.

Results
-------

The runs of ``make mutant-proofs``, ``mutant-proofs-fault``, ``mutant-proofs-scan``
and ``mutant-proofs-scan-fault`` on the clock-gated RTL, one after the other, with
each engine on one core, after the last change to the script. The times are those of
the proof alone. The four targets took 15, 49, 24 and 46 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Function mode
     - Scan capture
   * - 1, advance while inactive
     - proved equivalent (k-induction), 2.3 s
     - proved equivalent (reachability, pairs driven from one copy), 2.2 s
   * - 2, ``sync_prev`` without reset
     - proved equivalent, 5.2 s
     - proved equivalent, 4.9 s
   * - 22, ``error_valid`` while disabled
     - proved equivalent (k-induction), 2.2 s
     - proved equivalent (k-induction), 1.6 s, with the bus spacing proved on
       ``cfg_port`` in 1.0 s

Each fault case must end in a counterexample, in both modes, and each did:

.. list-table::
   :header-rows: 1

   * - Patch
     - Check
     - Fault
     - Function mode
     - Scan capture
   * - ``m00.patch``
     - ``config_check.sv``
     - mutant 0 of the draw, caught by the bench: ``cfg_in_ready`` inverted in
       ``in_take``
     - step 1 (``bus_addr``), 1.1 s
     - step 1 (``bus_addr``), 1.1 s
   * - ``m90.patch``
     - ``loop_check.sv``
     - a forced advance of 1 in place of 0
     - step 51 (the advances differ where an active boundary reads them, so
       ``measure_tag`` and ``spare_full`` would differ at the next edge), 36.2 s
     - step 32 (``mark_line``, ``measure_tag`` and ``spare_full`` would differ at
       the next edge), 14.1 s
   * - ``m91.patch``
     - ``timer_check.sv``
     - ``sync_q`` cleared to 0
     - step 20 (``frame_seen``), 1.2 s
     - step 18 (``frame_seen``), 2.3 s
   * - ``m92.patch``
     - ``writer_check.sv``
     - bank enable cleared to 1
     - step 0 (bank enable), 0.6 s
     - step 0 (bank enable), 0.6 s
   * - ``m93.patch``
     - ``align_check.sv``
     - lane index one higher
     - step 27 (``live``, ``pending``), 2.7 s
     - step 25 (``live``, ``pending``), 3.2 s

``m93.patch`` no longer applied, because the lane index now loads on the gated
clock ``accept_clk`` without an enable. It was rewritten for the same fault, and
the other patches were given the line numbers of the current RTL. Reachability
finds fault m90 on different traces from run to run: an earlier run on the same
model found it at step 63 in 55.5 s. Lines of the runs::

    mutant proof m01: PASS, equivalent in 2.3 s
    mutant proof m02: PASS, equivalent in 5.2 s
    mutant proof m22: PASS, equivalent in 2.2 s
    mutant proofs, function mode: every survivor proved
    mutant proof m90: invariant fails at m01_invariants.sv line 37 of tests/mutants
    mutant proof m90: PASS, counterexample found as expected in 36.2 s
    mutant proof faults, function mode: every fault found
    mutant proof m01 scan: PASS, equivalent in 2.2 s
    mutant proof m02 scan: PASS, equivalent in 4.9 s
    mutant proof m22 scan: PASS, equivalent in 1.6 s
    mutant proofs, scan mode: every survivor proved
    mutant proof scan clock fault: PASS, refused as expected
    mutant proof scan bus fault: PASS, refused as expected
    mutant proof faults, scan mode: every fault found or refused

Scan capture
------------

With ``scan_mode`` = 1 and ``scan_en`` = 0 the block runs its function-mode logic on
one clock. The groups, checks and comparisons are those of function mode. Each
check takes a parameter ``SCAN_MODE``, which the script sets to 1, and which ties
``scan_mode`` of the reset synchronizers in the check to 1.

Before each proof the script reads the clocks from the RTL. It elaborates ``rxa_top``
with ``scan_mode`` tied to 1 and ``scan_en`` to 0, with the kit's clock mux and clock
gate modelled from their Liberty functions, and carries the constants through the
bypass muxes, the clk_ref root gate and the reset bypasses. Every register bit of
every instance of the group's units must then be clocked on the rising edge of the
``clk_ref`` port, directly or through a clock gate, and cleared by ``rst_n`` itself,
or the run fails. The model then clocks the registers on clk_div2 and clk_div4 at
every clk_ref step, with the gate's enable as the register's enable where there is
a gate. On the clock-gated RTL about half of the loop group's register bits are
behind gates:

::

    mutant proof m22 scan: in rxa_top with scan_mode 1 and scan_en 0, the units' 6356 register bits run on the rising edge of clk_ref (3329 behind clock gates) and clear from rst_n alone

.. list-table::
   :header-rows: 1

   * - Unit (loop group)
     - Register bits
     - Behind clock gates
   * - ``sample_feeder``
     - 968
     - 940
   * - ``farrow_interp``
     - 3952
     - 1772
   * - ``rate_loop``
     - 720
     - 56
   * - ``carrier_regs``
     - 552
     - 512
   * - ``ref_timer``
     - 164
     - 49

.. list-table::
   :header-rows: 1

   * - Assumption in scan capture
     - Source
   * - ``scan_mode`` is 1 and ``scan_en`` is 0 in every cycle
     - interface specification, Scan mode (with ``scan_en`` = 0 the logic works as
       in function mode)
   * - clk_div2 and clk_div4 are clk_ref, so every register of the group loads at
       every clk_ref rising edge where its gate is open, as read from ``rxa_top``
     - interface specification, Scan mode (``clk_div2``, ``clk_div4`` and the receive
       domains on ``clk_ref``)
   * - ``rst_n`` clears and releases every domain of the group at once, through the
       bypassed synchronizers of ``reset_gen`` and ``rxa_reset_sync``
     - interface specification, Scan mode (resets)
   * - ``rst_n`` is low in the first cycle and, each time it is asserted, stays low
       for 16 clk_ref cycles
     - interface specification, Resets (minimum length, which is not given per mode)
   * - the frame banks take address and data on the rising edge that ends the request
       cycle, the same values that the falling edge inside it takes in function mode,
       so the bank writer's comparison is unchanged
     - interface specification, Scan mode (frame bank and capture buffer macros)
   * - loop group only: the register bus selects a carrier at most once in five
       cycles
     - a property of ``cfg_port``, proved in the same run (see below); its cause is
       the one packet at a time of the interface specification, Configuration port
   * - every other input of the group is free in every cycle
     - no assumption

The rate loop mutants run with the mutant copy driven from the original one, as in
function mode, but without the invariant modules, which describe the divided clocks'
phase. Mutant 1 is then proved by reachability, and mutant 22 by k-induction of depth
10. Fault m90 is found by the bounded search of a k-induction run to depth 40, since
reachability alone found it once in 188 s on the RTL of release 1.1 and timed out at
600 s in the next run.

The scan fault target also runs two faults of the scan model itself, each applied to
a copy of the RTL folder. It passes only where the run fails with the expected
message:

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Result
   * - ``scan_clock_fault.patch``
     - clk_div2 stays divided in scan mode
     - refused by the clock reading: 156 registers of the group not on clk_ref, the
       first ``window_frame[0]`` of ``farrow_interp`` behind ``u_shift_gate``
   * - ``scan_bus_fault.patch``
     - ``cfg_port`` skips WAIT, so selects come four cycles apart
     - refused: ``bus_check.sv`` fails before the group's proof

Mutant 22 and the bus spacing
-----------------------------

The rate loop group needs the bus assumption in scan capture. The loop reads the
register bus at every clk_ref edge in that mode, and with the bus free the mutant
differs. On release 1.1, reachability found mutant 22 different in 491 s, at
``cfg_rdata`` in step 30. The trace wrote ``CTRL`` with the enable cleared, wrote
``RATE_NOM`` and set the enable again in three consecutive cycles. The window had
started before the feeder's flush reached it, so the mutant's ``error_valid``,
loaded while disabled, updated the loop once and saturated the rate, and a read of
``RATE_EST`` returned the difference.

On the clock-gated RTL the same finding was checked again with a copy of
``loop_check.sv`` without its ``g_bus`` block. Reachability on the two whole copies
timed out at 1800 s. With the mutant copy driven from the original one but for
``error_valid``, reachability failed in 17.2 s at step 29, on the next states of
``below_count`` and ``locked``, which are not outputs. With every register of
``rate_loop`` that the mutation can reach left free in both copies (``error``,
``error_valid``, ``integrator``, ``rate``, ``forced``, ``forced_two``, ``locked``,
``below_count``, ``phase``, ``advance``), it failed in 196 s at step 29 on the
register behind ``cfg_rdata``, with every other driven pair equal up to that step,
so the output differs at step 30. The trace has the pattern of release 1.1:

::

    step                         25          26          27          28          29          30
    cfg_sel                       1           1           1           0           1
    cfg_write, cfg_addr          read FILL   CTRL = 0    CTRL = 1                read RATE_EST
    enable (both)                 1           1           0           1           1           1
    active (both)                 0           0           0           1           0           0
    error_valid, design           0           0           0           0           1           1
    error_valid, mutant           0           0           0           1           1           1
    rate, design                  0xb0000000  0xb0000000  0xb0000000  0xb0000000  0xb0000000
    rate, mutant                  0xb0000000  0xb0000000  0xb0000000  0xb0000000  0x7fffffff
    cfg_rdata, design                                                                         0xb0000000
    cfg_rdata, mutant                                                                         0x7fffffff

The enable is cleared by the write at step 26 and set again at step 27. The window,
already full, starts at step 28 before the feeder's flush reaches it, so the
mutant's ``error_valid``, loaded while disabled, updates the loop once. The update
limits the rate to 0x7fffffff, below the nominal 0xb0000000 that an inactive loop
loads, and the read of ``RATE_EST`` at step 29 returns the difference.

The accesses at steps 25, 26, 27 and 29 come closer than ``cfg_port`` can give them.
It handles one packet at a time and selects the bus once per packet, in its ACCESS
phase, so two selects are at least five clk_div4 cycles apart, and clk_div4 is
clk_ref in scan capture. ``tests/mutants/bus_check.sv`` proves this on ``cfg_port``
and ``reset_gen`` in scan capture, with every packet input free, and covers two
selects exactly five cycles apart. The script runs it before each loop group proof
in scan capture and stops where it fails, and the loop check assumes the spacing
only in that mode. The partition's own interface gives the bus no spacing, so at the
partition's ports alone the mutant would differ. At the top's ports it cannot. In
function mode the loop reads the bus only at clk_div4 edges, four clk_ref cycles
apart, and the proof needs no such assumption.

Release 1.1
-----------

The sign-off's draw on release 1.1 (commit 26c9ad8) left six survivors at first (24
of 30 caught). Mutants 1, 3, 11, 12 and 22 were proved equivalent in both modes, and mutant 25 (``frame_seen`` without
reset) was not: its proof found a legal counterexample at ``out_frame`` in a cycle
without an offered set, and with sets compared only while offered it timed out at
900 s. It was proved only under an added assumption that the reference time stays
below 2^47. The interface specification then gained the rule that ``out_frame``
stays low from ``rst_n`` until the first ``frame_sync`` rising edge after it, the
bench checks it, and the bench caught mutant 25, which brought the top to 25 of 30.

The clock-gated RTL drops three of those proofs. Mutants 11 and 12 inverted a bit
in the hold arm of ``even_q`` in ``bank_writer`` and of ``lane_index`` in
``align_ctrl``. Both registers now load on a gated clock and have no hold mux left
to mutate. Mutant 25 is caught by the bench. The targets and the script no longer
name them, and their patches, the frame group and its check and invariants were
removed. They stay in commit 26c9ad8 with their results in this record's
version of that commit.

Release 1.6: the proofs' inputs against the specification
---------------------------------------------------------

Mutants 1 and 2 survive release 1.6 at both tops, unchanged from the draw above, in
RTL that both tops share: every unit of their groups and of the shared front is the
same file at ``rxa_top`` and ``rxa_top_b1k``. The table sets each input of the two
proofs against what the interface specification allows, and names the bench phase
that drives the sequence on the whole design.

.. list-table::
   :header-rows: 1

   * - Input
     - Interface specification
     - Proofs of mutants 1 and 2
     - Bench
   * - ``frame_sync``
     - any level at any clk_ref edge; rising edges at any spacing, a level high
       across the release is no edge (Output bus)
     - free in every cycle
     - minreset: high across the release, a rising edge 1 to 4 edges before
       ``rst_n`` asserts. frame: pulses of 1 and 3 cycles at every place of the
       8-cycle schedule, edges 2 to 13 cycles apart, and a second edge at the last
       and the first reference time that counts for a set
   * - ``rst_n`` length and spacing
     - at least 16 clk_ref cycles, with clk_ref running; nothing on the time between
       two resets (Resets)
     - low in the first cycle and for 16 cycles each time, then any high time
     - minreset: 16 cycles in each clk_ref cycle of two clk_div4 periods and of a
       packet, asserted again 1 to 8 edges after its release
   * - ``rst_n`` timing
     - asynchronous assertion, release through synchronizers (Resets)
     - changes at clk_ref edges, a clear acts in the cycle in which it asserts
     - every run asserts and releases 1 ns after a clk_ref falling edge
   * - receive resets, ``CTRL.enable`` of a carrier, the register bus, capture
       buffer contents
     - as the specification gives them
     - free inputs of the group in every cycle
     - resets, minreset, advance, lanes, cfg and rate runs
   * - the window of carrier 3
     - inactive after each reset, flush, disable and underflow (Rate loop and
       resampling)
     - whatever the free inputs give
     - every run starts it after ``rst_n``; resets, minreset, frame and advance
       stop it by a receive reset in mid-traffic
   * - ``scan_mode``, ``scan_en``
     - static; ``scan_en`` 0 outside shifting (Scan mode)
     - 0 and 0 in function mode, 1 and 0 in scan capture
     - scan run

The proofs leave out only what the specification excludes: a reset shorter than 16
cycles, a reset with clk_ref stopped, ``scan_mode`` changed in operation and a state
loaded by shifting. Mutant 2 does not need even the reset length. ``sync_prev``
loads ``sync_q`` at every clk_ref edge, and ``sync_q`` holds 1 while the reference
reset is asserted, so both copies hold 1 from the first clk_ref edge in reset. In
function mode the reset synchronizer keeps the reference reset asserted for two
clk_ref edges after any ``rst_n`` pulse, and in scan mode a pulse of 16 cycles spans
sixteen edges. Mutant 1 loads an advance of 2 only where the loop sees the window
inactive. The window becomes active only at a boundary, and clk_div4 rises at the
clk_div2 edge between two boundaries, where the loop sees the window active and
loads the advance again before the next boundary reads it. In scan capture every
clk_ref edge clocks both, with the same result. The stale value could reach a
boundary only if clk_div4 rose at the boundaries, and the divided clocks restart
in step with the reference time after every reset that the specification allows.

The proofs were repeated on the RTL of release 1.6 (``make mutant-proofs`` and
``mutant-proofs-scan`` with ``MUTANT_PROOFS="m01 m02"``, and the faults m90 and m91):

::

    mutant proof m01: PASS, equivalent in 2.3 s
    mutant proof m02: PASS, equivalent in 5.1 s
    mutant proof m01 scan: PASS, equivalent in 2.8 s
    mutant proof m02 scan: PASS, equivalent in 5.2 s
    mutant proof m90: PASS, counterexample found as expected in 88.5 s
    mutant proof m91: PASS, counterexample found as expected in 1.3 s

The sign-off's mutant netlists of both tops were also run with and without each
survivor in every run of the design's bench, the new phases included, with every
output recorded after each clk_ref edge, and the records are equal (the run record
of the mutants of release 1.6).

What failed or was not checked
------------------------------

- The first run on the clock-gated RTL failed on mutant 1 with ``scan_en`` open in
  the loop group (see Groups). Every check now ties it to 0.
- The equivalence tool of the flow takes no assumption on inputs. Its trials are
  kept as a log excerpt in ``tools/`` (see ``tools/README.rst``).
- Reachability alone does not finish the rate loop group of mutants 1 and 22
  within 10 minutes unless the mutant copy is driven from the original one. Without
  the bus assumption it did not find mutant 22's difference in scan capture in 30
  minutes either, so that difference was found with the rate loop's registers
  free and the others driven. Those runs used copies of the check and the script's
  settings outside the repository, and no target repeats them.
- k-induction runs on z3. The widest sum in any group has 48 bits.
- The frame bank macros, the input registers of the SRAM wrappers and the capture
  side of the partition are not in any group, in either mode.
- The gate model takes the latch of ``sg13g2_slgcp_1`` as ideal, so the enable
  that counts is the one before the rising edge. Its setup and hold are left to
  the timing checks.
- Scan capture is proved from a reset only. A state loaded by shifting
  (``scan_en`` = 1) and a change of ``scan_mode`` within a trace are not covered.
- Mutant 22 in scan capture rests on the bus spacing of ``cfg_port``, which the
  partition's interface does not state. Without it the mutant differs.
- The writer and aligner checks prove no survivor of this draw. They are kept with
  their fault cases for later draws.
- The groups take every input from outside as free, so a proof also covers
  sequences that the rest of the design cannot produce. A counterexample must
  therefore be checked against the specification.
