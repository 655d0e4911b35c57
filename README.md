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

The routed top (top-route-48), 3,293.76 x 1,712.34 um: the four partitions along the south side,
each under its column of four frame banks, and the configuration, alignment and
output units in the strip along the north edge. `make readme-pictures` draws it, and
the partition alone (`doc/images/rxa_carrier.png`, 799.68 x 744.66 um), from the
routed databases.

## Status

Release 1.1 (see [doc/release_notes.rst](doc/release_notes.rst)) takes the layouts of
commit 0a29b6a: carrier-route-4 and top-route-48 in `runs/runs.csv`. A clean clone's
`make signoff` on the release commit 26c9ad8 (release-3, recorded in
`runs/signoff-release.rst`) rebuilt both layouts bit for bit, reproduced the figures
below within the sign-off's record tolerance and passed every step. The RTL is frozen
(see below). Both levels are routed to GDS from this checkout and judged by whole
sign-off runs:

- `rxa_carrier`: **SIGNOFF PASS** (carrier-signoff-6, release-3).
- `rxa_top`: SIGNOFF OPEN, not signed off (top-signoff-7, release-3). Every check
  passes but the mutants, which stand in `signoff/pending`.

Every check of the project's own passes, in both modes. The figures come from the
whole sign-off runs (`signoff run`, slow corner 1.08 V 125 C with 5% OCV and extracted
parasitics, hold also at the fast corner 1.32 V -40 C) carrier-signoff-6 and
top-signoff-7 in `runs/runs.csv`, on the layouts of commit 0a29b6a, which later commits
leave unchanged (the top's mutants from release-3), and from the project's own checks (`make signoff-own`) on the same
layouts where the command does not measure a target:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` |
|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +2.027 ns | +0.137 ns |
| hold, function mode, fast | slack >= 0 | +0.094 ns | +0.115 ns |
| setup, shift mode, slow | slack >= 0 | +11.888 ns | +8.855 ns |
| hold, shift mode, fast | slack >= 0 | +0.055 ns | +0.094 ns |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.155 ns (func, clk_ref), hold +0.075 ns (shift, fast) |
| skew within each domain, function mode, derated (own check, flat) | <= 0.7 ns | - | met: clk_ref 0.513 ns (setup), 0.482 ns (hold); others 0.12 to 0.49 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | met: 0.520 ns (setup), 0.550 ns (hold) |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.28 to 0.58 ns |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.53 ns (clk_ref), 3.35 (clk_div2), 3.45 (clk_div4) |
| hold buffers, share of cell area (own check) | < 10% | 0.94% | 2.01% |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.037% (partition) | 0.293% VDD, 0.407% VSS |
| utilization at the floorplan, outline frozen | 56% | 55.9%, 799.68 x 744.66 um | 55.8%, 3,293.76 x 1,712.34 um |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 (bench workload run) | same bench |
| DRC and LVS with the kit's decks | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | **25 of 30**, 16 of 20 (22 of 30 at a release, by the design's own bench) |

Open item, listed with its figure in `signoff/pending`:

- `rxa_top:mutants`: 25 of 30 mutants caught over all modules with the bench and its
  second copy that checks at the SRAM macros, against 26. A release counts the design's
  own bench alone, which catches 22 of 30 at a release. `make mutant-proofs` proves each of the five
  survivors equal to the design under every input sequence that the specification
  allows (`runs/top-mutant-proofs.rst`), so no test can catch them.

Known weaknesses, each written down where it is measured:

- Some margins are thin: top setup +0.137 ns at sign-off and +0.155 ns in the flat
  timing, flat shift hold +0.075 ns, and 0.116 ns of skew margin from clk_div2 into
  clk_ref at hold. Placements that differed slightly moved skew figures by up to
  0.19 ns (`runs/top-clock-skew.rst`).
- Each partition holds its paths between clock pins to 0.15 ns in shift mode; its own
  sign-off times its pins as one clock, so only the flat timing checks that tolerance
  (`doc/integration.rst`).
- The top still places some 5,900 repair buffers, on the floorplan's long nets, and
  1,339 shared tie cells; the growth record is `runs/top-cell-growth.rst`.
- The recovery from illegal state codes is tested by `make sim-recovery`, outside the
  sign-off's bench, so its coverage exclusions stay (`runs/top-recovery.rst`).

The records in `runs/` say how each figure was reached; `runs/runs.csv` has the table
of runs and `runs/signoff.csv` the figures of the last recorded sign-off runs.

## RTL freeze

The RTL is frozen from commit 73ce2a9. The last changes came from the sign-off
runs and the bench: the divided-clock reset synchronizers (gate-level simulation from
a random start), the rate saturation (configuration run) and the SRAM wrappers'
scan-mode clocking (shift hold). From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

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
recovery run and its failing case, takes the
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
| `make signoff` | all of the above from a clean checkout, the whole sign-off of both levels and the project's own checks |
| `make readme-pictures`, `make doc-pictures` | the pictures in `doc/images/`: the README's, the floorplans and the top's clock-arrival map |

`build/` is the output folder. Every stage writes its database, DEF and reports there
and restarts from the last one's database.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers and packet format of both levels.
- [doc/integration.rst](doc/integration.rst): what the block needs from the chip and the hand-off views.
- [doc/ratio_crossings.rst](doc/ratio_crossings.rst): every ratio crossing with its slacks and clock-arrival difference.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
