Top: equivalence proofs of the surviving mutants
================================================

Six of the 30 mutants that the top's sign-off drew survived both benches of release
1.1. Each one was compared with the design by a formal proof, in the smallest group of units
that holds the mutated register and every unit that reads it, under the environment
that the interface specification allows. You repeat the proofs with::

    make mutant-proofs
    make mutant-proofs-fault

``scripts/mutant_proof.py`` runs one proof. It copies ``rtl/`` twice into
``build/mutant-proofs/NAME``, applies ``tests/mutants/NAME.patch`` to the second
copy, elaborates the group from each copy, and joins both in the check
``tests/mutants/GROUP_check.sv``, which compares the group's outputs in every
clk_ref cycle. Units in front of the group, which the mutation cannot reach, are
elaborated once and feed both copies. The proof is unbounded, by property-directed
reachability (``abc pdr`` in sby). A bound reached without a proof, a time-out or
a tool error fails. Each run also reaches eight cycles after a reset in a cover
run, so that the assumptions are seen to leave room for operation.

The rate loop group holds both multipliers of the PI filter in each copy, and
reachability alone had not finished it after 10 minutes. For mutants 1, 22 and
25 every register of the mutant copy but the mutated ones is therefore driven from
its partner in the original copy, and the run proves that the two next states
are equal in every cycle. Since a pair starts equal, or with its clear value in
both copies, it then stays equal, and the copies share their logic. For mutants 1
and 22, k-induction (``smtbmc z3``) runs beside the reachability proof, with the
invariants in ``tests/mutants/m01_invariants.sv`` and ``m22_invariants.sv``: the
clk_div2 reset synchronizer and the window's
``phase_toggle`` in step with the reference time, and the states in which the
mutated register may differ. The same run proves every invariant. A failing run
of this kind can end on a register pair that differs before any output does, so
its trace must be read before a mutant is called different.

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
the edge, as the balanced trees give it. ``rst_n`` changes at clk_ref edges, and an
asynchronous clear acts in the cycle in which it asserts. A register without a
clear powers up alike in both copies, at a value that is otherwise free. A register
with a clear powers up free in each copy, because ``rst_n`` is low in the first
step and the register shows its clear value until it is loaded.
The design's reset synchronizers, reference timer and divided-clock resets are
modelled as the RTL has them.

Groups
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Group, in two copies
     - Shared in front
     - Compared in every cycle
   * - 1, ``rate_loop`` advance while inactive
     - ``sample_feeder``, ``farrow_interp``, ``rate_loop``, ``carrier_regs``
     - ``reset_gen``, ``ref_timer``
     - ``read_request``, ``div4_rising``, ``smp_valid``, ``smp_frame``,
       ``cfg_rdata``, ``overflow_ack``, and the registers that feed the
       interpolator's datapath
   * - 22, ``rate_loop`` ``error_valid`` while disabled
     - as mutant 1
     - as mutant 1
     - as mutant 1
   * - 3, ``ref_timer`` ``sync_prev`` without reset
     - ``ref_timer``
     - reference reset synchronizer
     - every output of ``ref_timer``
   * - 25, ``ref_timer`` ``frame_seen`` without reset
     - ``ref_timer``, ``align_ctrl``, ``out_stage``, ``cfg_port``
     - ``reset_gen``
     - the outputs to the ports, banks, readers and partitions; sets and response
       words only while offered
   * - 11, ``bank_writer`` ``even_q[5]`` hold arm
     - ``bank_writer`` of pair 1
     - reference reset synchronizer, ``ref_timer``
     - bank enables in every cycle, address and data in a cycle with a write
   * - 12, ``align_ctrl`` ``lane_index`` hold arm
     - ``align_ctrl``
     - reference reset synchronizer, ``ref_timer``
     - every output of ``align_ctrl``

``smp_data`` is the end of the interpolator's pipeline, which has no feedback and
is fed only by the window's I and Q words, ``mu_taken`` and ``phase_toggle``. The
loop group compares those registers instead, and the pipeline drops out of the
model. The bank writer's outputs are compared where the frame bank's input
registers take them: they load on the falling edge inside the request cycle, and
the macro reads address and data only with a request.

Results
-------

The times are those of the proof alone, from the runs of ``make mutant-proofs`` and
``make mutant-proofs-fault`` with the final script. Each engine runs on one core,
and mutants 1 and 22 run two engines side by side.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Time
   * - 1, advance while inactive
     - proved equivalent (reachability)
     - 8.2 s
   * - 3, ``sync_prev`` without reset
     - proved equivalent
     - 5.5 s
   * - 11, ``even_q[5]`` hold arm
     - proved equivalent
     - 0.9 s
   * - 12, ``lane_index[14]`` hold arm
     - proved equivalent
     - 10.1 s
   * - 22, ``error_valid`` while disabled
     - proved equivalent (k-induction)
     - 3.4 s
   * - 25, ``frame_seen`` without reset
     - not proved: a legal counterexample at ``out_frame`` while ``out_valid`` is
       low, and with sets compared only while offered, time-out
     - 825 s to the counterexample, time-out at 900 s
   * - 25, below reference time 2^47 (added assumption, ``m25-unwrapped``)
     - proved equivalent (k-induction)
     - 4.2 s
   * - 0, caught ``cfg_port`` mutant
     - counterexample, as required, at step 1
     - 1.4 s

The fault target also runs one fault of our own through each other check. Each
must end in a counterexample, and each did:

.. list-table::
   :header-rows: 1

   * - Patch
     - Check
     - Fault
     - Counterexample
   * - ``m90.patch``
     - ``loop_check.sv`` with ``m01_invariants.sv``
     - a forced advance of 1 in place of 0
     - step 51, 76.0 s (the window's ``spare_full`` would differ at the next edge)
   * - ``m91.patch``
     - ``timer_check.sv``
     - ``sync_q`` cleared to 0
     - step 20, 1.5 s
   * - ``m92.patch``
     - ``writer_check.sv``
     - bank enable cleared to 1
     - 0.6 s
   * - ``m93.patch``
     - ``align_check.sv``
     - lane index one higher
     - step 27, 2.5 s

Lines of the runs of ``make mutant-proofs`` and ``make mutant-proofs-fault`` at commit
8f56207 with the five survivors, whose figures differ from the table by the machine's
load:

::

    mutant proof m01: PASS, equivalent in 8.4 s
    mutant proof m03: PASS, equivalent in 5.7 s
    mutant proof m11: PASS, equivalent in 1.0 s
    mutant proof m12: PASS, equivalent in 8.2 s
    mutant proof m22: PASS, equivalent in 4.1 s
    mutant proofs: every survivor proved
    mutant proof m00: PASS, counterexample found as expected in 1.7 s
    mutant proof m90: PASS, counterexample found as expected in 79.4 s
    mutant proof m91: PASS, counterexample found as expected in 1.7 s
    mutant proof m92: PASS, counterexample found as expected in 0.7 s
    mutant proof m93: PASS, counterexample found as expected in 3.2 s

The proof of mutant 25 with sets compared only while offered (``m25``) ended so::

    mutant proof m25: FAIL, TIMEOUT after 901.5 s

Mutant 25
---------

With every output compared in every cycle, the proof of mutant 25 ended in a
counterexample of 112 clk_ref cycles. A frame sync pulse sets ``frame_seen`` in
both copies. ``rst_n`` then clears it in the design but not in the mutant, and
``frame_time`` is 0 in both. ``READ_DELAY`` is written (16 in the trace) and the
aligner stays idle. ``set_index`` counts up with the reference time and reaches 0,
which equals ``frame_time[47:2]``. At that clk_div4 edge the output stage loads
``out_frame`` high in the mutant and low in the design, while ``out_valid`` is low
in both:

::

    ref_time=71  g.out_valid=0 m.out_valid=0 g.out_frame=0 m.out_frame=1  running=0

Every input in the trace is legal, so the mutant changes a port in a legal
sequence, but only in a cycle without an offered set. The specification gives
``out_frame`` only for a set, so a bench written from it has nothing to compare
there, and the check now compares a set only while it is offered. That proof
timed out at 900 s, also with the mutant copy driven from the original. An offered
set has ``set_index`` 0 only after the 48-bit reference time has wrapped, 2^48
clk_ref cycles (26.5 days) after the reset, because the fill that precedes the
run starts after the configuration port has written ``CTRL``. That sequence is
legal as well, and no bench can reach it.

The limit to the wrap is proved with one assumption of the proof's own, that the
reference time stays below 2^47 (13 days after the reset), which the specification
does not state::

    python3 scripts/mutant_proof.py m25-unwrapped

It drives the mutant copy from the original as for mutants 1 and 22 and proves the
invariants of ``tests/mutants/m25_invariants.sv`` by k-induction of depth 8 in
4.2 s: the configuration port writes ``CTRL`` no earlier than reference time 23,
``READ_DELAY`` holds while the aligner fills or runs, the fill starts late enough
that ``set_index`` is at least 1 in a run, and the flags and marks differ only
before the first capture and where no set is offered. The same run with the run's
bound raised from ``READ_DELAY`` + 3 to ``READ_DELAY`` + 30 failed at step 376, so
the model reaches a run. Beyond 2^47 cycles the argument above is reasoned, not
proved.

The project's own four-state check catches the mutant. Without a reset the
mutant's ``frame_seen`` stays unknown from power-up, so ``out_frame`` is unknown
for the clk_div4 cycle in which ``set_index`` passes 0, 263 clk_ref cycles after
the release, before the check's run enables the aligner. The run on a patched copy
of the RTL:

::

    mkdir -p build/m25-rtl && cp -r rtl build/m25-rtl/
    (cd build/m25-rtl && patch -p1 < ../../tests/mutants/m25.patch)
    make fourstate-rtl-top SIM_SIGNOFF_DIR=build/m25-fourstate \
      TOP_SOURCES="$(echo build/m25-rtl/rtl/lib/*.sv build/m25-rtl/rtl/carrier/*.sv build/m25-rtl/rtl/top/*.sv)"

::

    fourstate: 71004 output checks, 4 unknown, 0 not low in reset
    fourstate:   2286.8 ns: out_frame is x
    FOURSTATE rxa_top FAIL

The same run on the design gives ``0 unknown`` and ``FOURSTATE rxa_top PASS``. The
sign-off's mutant runs use the bench in two states, so this catch does not count
there.

The counterexample showed a gap in the specification, not a test that no bench can
write. The interface specification now states that ``out_frame`` stays low in every
cycle from ``rst_n`` until the first ``frame_sync`` rising edge after it, as the RTL
has it, and the bench checks that at every clk_ref edge. The sign-off's mutant run
then catches mutant 25 in ``test=resets,seed=4`` by the design's own bench, and the
top's mutants rise from 24 to 25 of 30 (21 of 30 by the design's own bench). The
mutant leaves the survivors, so ``make mutant-proofs`` proves the other five.

What failed or was not checked
------------------------------

- Mutant 25 is not proved under the specified environment. It is proved below
  reference time 2^47 only, and its difference at the wrap rests on reasoning. The
  bench now catches it in an idle cycle, so it no longer counts as a survivor.
- A first version held every register pair equal in the first step, also those
  with a clear, whose shown value there is the clear value. On ``m91.patch``, which
  changes a clear value, that assumption had no solution, the proof passed, and the
  cover run failed (``unreached cover statements``). Registers with a clear now
  power up free, and every proof and fault case above was run again after the
  change.
- The equivalence tool of the flow takes no assumption on inputs. Its trials are
  kept in ``tools/eqcheck_mutant_trials.log`` (see ``tools/README.rst``).
- Reachability alone did not finish the rate loop group of mutants 1 and 22
  within 10 to 20 minutes, before the mutant copy was driven from the original
  one. An earlier k-induction with every register pair asserted equal, but both
  copies kept whole, had not finished its induction step after 8 minutes.
- k-induction runs on z3. The widest sum in any group has 48 bits.
- The frame bank macros, the falling-edge registers of the SRAM wrappers, the
  capture side of the partition and scan mode are not in any group.
- The groups take every input from outside as free, so a proof also covers
  sequences that the rest of the design cannot produce. A counterexample must
  therefore be checked against the specification, as was done for mutant 25.
