# frascati-rxa

frascati-rxa is the four-carrier receive capture aligner of a radio-unit front-end
chip, in IHP SG13G2 at 122.88 MHz. Four hardened carrier partitions (`rxa_carrier`)
each capture one receive path on its own forwarded clock, tag every sample with the
reference time, lock a rate loop to the tags and resample onto the reference grid
with a Farrow interpolator of five taps. The top (`rxa_top`) writes the four carriers
into sixteen frame banks, reads them back at a common frame offset and delivers one
aligned 128-bit set per `clk_div4` cycle, with a frame strobe and a 48-bit timestamp.
Configuration travels as packets on a 32-bit valid/ready port.

![rxa_top, routed](doc/images/rxa_top.png)

The routed top (top-route-50), 3,293.76 x 1,712.34 um: the four partitions along the south side,
each under its column of four frame banks, and the configuration, alignment and
output units in the strip along the north edge. `make readme-pictures` draws it, and
the partition alone (`doc/images/rxa_carrier.png`, 799.68 x 744.66 um), from the
routed databases.

## Status

Release 1.2 (see [doc/release_notes.rst](doc/release_notes.rst)) gates the clocks of the
registers that seldom load and takes the layouts of commit 3c6b4b1: carrier-route-5 and
top-route-50 in `runs/runs.csv`. Its release commit is b98e48c. A clean clone's
`make signoff` on it (release-4, recorded in `runs/signoff-release.rst`) rebuilt both
layouts byte for byte, passed the sign-off's record check at both levels and passed every
step. At the bench's workload the block draws 66.05 mW, against
86.36 mW in release 1.1 and the goal of 70.0 mW, and each partition 10.71 mW against
13.24 mW (`runs/power-gating.rst`). The RTL is frozen again at the release commit (see
below). Both levels are routed to GDS from this checkout and judged by whole sign-off runs
with `--record` on these layouts (carrier-signoff-7, top-signoff-8) and again in release-4:

- `rxa_carrier`: **SIGNOFF PASS**.
- `rxa_top`: **SIGNOFF PASS**.

Every check of the project's own passes, in both modes. The figures come from the whole
sign-off runs (`signoff run`, slow corner 1.08 V 125 C with 5% OCV and extracted
parasitics, hold also at the fast corner 1.32 V -40 C, power at the typical corner) and
from the project's own checks (`make signoff-own`) on the same layouts where the command
does not measure a target:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` |
|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +1.954 ns | +0.448 ns |
| hold, function mode, fast | slack >= 0 | +0.082 ns | +0.095 ns |
| setup, shift mode, slow | slack >= 0 | +12.257 ns | +1.464 ns (recovery from `rst_n`) |
| hold, shift mode, fast | slack >= 0 | +0.074 ns | +0.073 ns |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.241 ns (func, clk_div2), hold +0.034 ns (func, fast), +0.074 ns (shift, fast) |
| skew within each domain, function mode, derated (own check, flat) | <= 0.7 ns | - | met: clk_ref 0.623 ns (setup), 0.536 ns (hold); others 0.11 to 0.35 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | met: 0.574 ns (setup), 0.642 ns (hold) |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.37 to 0.65 ns |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.58 ns (clk_ref), 3.32 (clk_div2), 3.34 (clk_div4) |
| hold buffers, share of cell area (own check) | < 10% | 0.88% | 5.22% |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.033% (partition) | 0.228% VDD, 0.256% VSS |
| utilization at the floorplan, outline of 1.1 kept | 56% | **54.2%**, 799.68 x 744.66 um | 55.2%, 3,293.76 x 1,712.34 um |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 (bench workload run) | same bench |
| DRC and LVS with the kit's decks | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 by its own bench (18 of 20 with its second) | 27 of 30, 16 of 20 with its second bench; **24 of 30**, 15 of 20 by its own |
| power at the bench's workload, typical corner (goal of the project's own configuration) | 70.0 mW (top), 13.24 mW (partition) | 10.71 mW | 66.05 mW, partitions included |

Misses, each written down where it is measured:

- A release counts the design's own bench alone for the mutants. With its overflow run
  the partition's bench catches 27 of 30 there, and `signoff run --release` passes at
  the partition. The top's bench catches 24 of 30 against 26, so the release fails at
  the top on the mutants alone, every other check and the record passing
  (release-5-bars in `runs/runs.csv`, `runs/mutants-release.rst`). Of the top's six
  survivors, five change no output in any run of the bench, two of them proved equal to
  the design (`runs/top-mutant-proofs.rst`), and the sixth (22) shows at the ports only
  within what the specification allows. The top's list already holds the twelve runs
  that the sign-off command takes (`tb/README.rst`, Survivors at a release).
- The partition starts at 54.2% utilization in its frozen outline, under the 56% that
  sized it, because the gated netlist has about 10,000 um2 less of cells (enable muxes gone).
  The outlines of 1.1 are kept, as this release requires, so the die cost is that of
  1.1. The floorplan check (`scripts/check_floorplan.py`) now holds the frozen outline
  and fails above 57%, and reports a utilization under 55% without failing.
- The port comparison against release 1.1 (`make port-compare`) matches every port of the
  top in every bench run and every partition port in every run from a known start. In the
  run from a random start (minreset) the partitions' `smp_data` differs while `smp_valid`
  is low, because the start values are drawn by register name and the gated registers
  were renamed; a copy of 1.1 with the names alone changed gives the same difference.

Known weaknesses, each written down where it is measured:

- Some margins are thin: flat hold +0.034 ns at the fast corner in function mode (inside a
  partition, `u_farrow_interp/mu_taken`), the top's shift-mode hold +0.073 ns at sign-off, and 0.05 ns
  of skew margin from clk_div2 into clk_ref at hold (`runs/power-gating.rst`).
- The sixteen SRAM wrappers' launch registers are not gated, and their trees draw 6.7 mW,
  the largest item of the top's clock; a gate behind the wrappers' launch mux could not be
  balanced (`runs/power-gating.rst`).
- Each partition holds its paths between clock pins to 0.15 ns in shift mode; its own
  sign-off times its pins as one clock, so only the flat timing checks that tolerance
  (`doc/integration.rst`).
- The recovery from illegal state codes is tested by `make sim-recovery`, outside the
  sign-off's bench, so its coverage exclusions stay (`runs/top-recovery.rst`).

The records in `runs/` say how each figure was reached; `runs/runs.csv` has the table
of runs and `runs/signoff.csv` the figures of the last recorded sign-off runs.

## Release 1.1

Release 1.1 stays buildable from its commit 26c9ad8, on the same tools:

    git clone REPOSITORY rxa-1.1 && cd rxa-1.1 && git checkout 26c9ad8
    make signoff

Its layouts, figures and verdicts are in `runs/signoff-release.rst` and the release notes.

## RTL freeze

The RTL of release 1.0 was frozen at commit 73ce2a9. Release 1.2 opened it for the clock
gates and their enables, which the power record of 1.1 (`runs/power-1.1.rst`) asked for,
and for simulation-only arming of the partition's RTL checks, which the sign-off's
gate-level runs asked for. It is frozen again at the release commit of 1.2. From there
an RTL change needs a reason from a report, a review or a failing test, named in its
commit.

## What you need

- The installed `signoff` command, which is this project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence programs that
  [tools/README.rst](tools/README.rst) names, with their versions and the step that
  each one runs.
- OpenROAD (pictures, parasitics of the own checks), KLayout's Python module (GDS
  merge), Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this. It checks the reference model, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, runs the
recovery run and its failing case, runs
`signoff run signoff/rxa_top_eco1.toml --only lock,design,bench,coverage` on the ECO's
patched copy (`make eco-src`), takes the
partition through global placement and holds it to its constraints, floorplan and
scan targets, proves the placed netlist equal to the RTL and runs
`signoff run --early` on both levels. Each check of the project's own is also run
on a broken input, on which it must fail.

## Building

| Command | Result |
|---|---|
| `make synth` | netlists of both levels in `build/synth/` |
| `make views-carrier gds-carrier` | routed partition, its LEF, Liberty (slow, typ, fast), pin order and GDS |
| `make gds-top` | routed top and its GDS on four copies of the partition |
| `make handoff` | GDS, LEF, Liberty (slow, typ, fast, in both modes), netlist, SPEF per corner and SDC by mode of both levels, with the pin order of each, in `build/handoff/` |
| `make eco-handoff` | the ECO on the routed top of release 1.2: the patched copy of RTL and bench in `build/eco1/src`, its netlist, the patched top with its GDS and parasitics, and its hand-off in `build/eco1/handoff` |
| `make signoff-own-eco` | the project's own checks that concern the top, on the patched top and its copy of the RTL and bench, in `build/signoff-own-eco` and `build/signoff-sim-eco` |
| `make port-compare-eco` | every bench run of the patched copy against release 1.2, cycle for cycle at every port, with only the STATUS and ID read data free (`make port-compare-eco-fault` must fail) |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of both levels and of the ECO's configuration, and the project's own checks on both tops |
| `make readme-pictures`, `make doc-pictures` | the pictures in `doc/images/`: the README's, the floorplans and the top's clock-arrival map |

`build/` is the output folder. Every stage writes its database, DEF and reports there
and restarts from the last one's database.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers and packet format of both levels.
- [doc/integration.rst](doc/integration.rst): what the block needs from the chip and the hand-off views.
- [doc/ratio_crossings.rst](doc/ratio_crossings.rst): every ratio crossing with its slacks and clock-arrival difference.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
