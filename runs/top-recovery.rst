Top: recovery from illegal state codes
======================================

The recovery run (``+test=recovery +seed=20``) deposits the unused codes of the
aligner's state, of each carrier's admission state and of the configuration
port's packet sequence, in mid-traffic, and checks the outcome that the
interface specification gives under "Illegal state codes" and "Configuration
port". Its injector (``tb/rxa_fault.sv``) reaches inside the design. You repeat
the runs with::

    make sim-recovery sim-recovery-fault

Where the run can stand
-----------------------

The run was first tried as an ``[[extra_bench]]`` of ``signoff/rxa_top.toml``,
with the three coverage exclusions of the unused codes dropped. The bench and
coverage checks passed and the run ended in ``BENCH PASS``:

::

    PASS  coverage     7 of 7 items passed, 85 s
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 98.3% by the design's own bench alone, which is what binds at a release

The mutant check could not build that bench, because it replaces the design by
a flat netlist in which the deposited registers have no names:

::

    OPEN  mutants      0 of 1 items passed, 25 s
            error run: the bench does not build: %Error: tb/rxa_fault.sv:28:20: Can't find
            definition of 'u_align_ctrl' in dotted scope/variable: 'dut.u_align_ctrl'

The bench's own list can't hold it either, because the sign-off command's rules
for the bench exclude any reference inside the design, and its design check
counts them (``bench/inside``). This was read, not tried. The run therefore stays out of the sign-off
configuration and runs in the simulator by make, and the three exclusions stay,
with reasons that name the run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants
   * - bench alone, exclusions kept (as committed)
     - 100%, 781 of 781
     - 99.41%, 337 of 339
     - 21 of 30 caught, as before
   * - bench and recovery run, three exclusions dropped (tried)
     - 100%, 788 of 788
     - 99.42%, 341 of 343
     - bench does not build

Both figures of the tried configuration leave out the same two points of the
reset bypass in ``reset_gen`` that the committed one leaves out.

Results
-------

In the simulator the run passes in about 3 s of wall time (223 us simulated).
It also passes in Verilator with the sign-off bench's options (212 us, 0.7 s).
An aligner code in the first clk_ref cycle of a clk_div4 period skipped 64 sets,
and in the second and third cycles 65, with ``READ_DELAY`` 64:

::

    56.160 us run recovery: aligner state 3 in run, 0 clk_ref cycles into a clk_div4 period
    58.341 us run recovery: 64 sets skipped, first set after recovery at timestamp 6868
    82.397 us run recovery: aligner state 3 in run, 1 clk_ref cycles into a clk_div4 period
    84.611 us run recovery: 65 sets skipped, first set after recovery at timestamp 10096

A first version also deposited the code in the last clk_ref cycle of a
clk_div4 period. The recovery then fell on the clk_div4 edge, and the RTL's
assertion on the registers that clk_div4 reads stopped the run:

::

    %Error: rxa_top.sv:771: Assertion failed in rxa_tb.dut: aligner state changed at a clk_div4 edge

The assertion guards against a zero-delay simulation giving a clk_div4 reader
the value after a clk_ref edge that coincides with a clk_div4 edge. The run now
keeps to the first three cycles, and the last one is listed as unchecked in
``tb/README.rst``. The specification's figure for it (``READ_DELAY`` + 1 sets)
follows from the RTL and was not simulated.

With ``+recover_state=1`` (``make sim-recovery-fault``) the run fails on the
aligner's check at each of its four aligner codes and ends in ``BENCH FAIL``.
