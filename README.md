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

The routed top of release 1.2 (top-route-50), 3,293.76 x 1,712.34 um: the four partitions
along the south side, each under its column of four frame banks, and the configuration,
alignment and output units in the strip along the north edge. Release 1.3 changes 123
cells of it in that strip, too few to show at this scale. `make readme-pictures` draws
it, and the partition alone (`doc/images/rxa_carrier.png`, 799.68 x 744.66 um), from the
routed databases.

## Status

Release 1.3 (see [doc/release_notes.rst](doc/release_notes.rst)) adds the lost-carrier
flags of `STATUS` (bits 19:16) and revision 0x02 of `ID` as a functional ECO on the routed
top of release 1.2, with the partitions, ports, pins, outline, the placement of every cell
of 1.2 and its clock tree unchanged. `make` rebuilds release 1.2 byte for byte from the
frozen RTL and scripts, and the ECO is a scripted stage on its routed top
(`flow/eco1/`, `scripts/eco_cones.py`, the plan's section ECO 1, `runs/eco1.rst`); the RTL
and bench change is a patch in `eco/` that make applies to a copy under `build/eco1/src`.
Its release commit is 142848d. A clean clone's `make signoff` on it (release-6, 69 min,
recorded in `runs/signoff-release.rst`) rebuilt release 1.2's DEFs and GDS byte for byte
and the patched top byte for byte as signed off, gave SIGNOFF PASS at all three
configurations and passed every step. `signoff run --release` passes at the partition and
fails at the top and the ECO's configuration on the mutants alone (release-6-bars, see the
misses below). The figures here come from commit 142848d's runs.

The sign-off runs with `--record` on these layouts (carrier-signoff-8, top-signoff-9,
eco1-signoff-1 in `runs/runs.csv`) give:

- `rxa_carrier`: **SIGNOFF PASS** (the partition of release 1.2).
- `rxa_top`: **SIGNOFF PASS** (the top of release 1.2).
- `rxa_top_eco1`: **SIGNOFF PASS**, the patched top of release 1.3, with its `[frozen]`
  table against release 1.2's routed top: 123 cells added, 37 removed, none moved or
  resized, 552 nets rerouted (goals 145, 0 and 600 from the plan's estimate).

Every check of the project's own passes on both tops, in both modes (`make signoff-own`,
`make signoff-own-eco`). The figures below come from the sign-off runs (slow corner 1.08 V
125 C with 5% OCV and extracted parasitics, hold also at the fast corner 1.32 V -40 C,
power at the typical corner) and from the project's own checks where the command does not
measure a target. The top's column is the patched top of release 1.3, with release 1.2's
figure in brackets where it differs:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` (1.3) |
|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +1.954 ns | +0.419 ns (+0.448) |
| hold, function mode, fast | slack >= 0 | +0.082 ns | +0.082 ns (+0.095) |
| setup, shift mode, slow | slack >= 0 | +12.257 ns | +0.331 ns, `scan_en` into a partition (+1.464, recovery from `rst_n`) |
| hold, shift mode, fast | slack >= 0 | +0.074 ns | +0.072 ns (+0.073) |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.234 ns (func, clk_div2), +0.267 ns (shift); hold +0.034 ns (func, fast, inside a partition), +0.073 ns (shift, fast) |
| skew within each domain, function mode, derated (own check, flat) | <= 0.7 ns | - | met: clk_ref 0.665 ns (setup), 0.609 ns (hold) (0.623, 0.536); others 0.11 to 0.37 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | met: 0.563 ns (setup), 0.655 ns (hold) |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.37 to 0.67 ns (0.37 to 0.65) |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.61 ns (clk_ref; 3.58), 3.34 (clk_div2), 3.36 (clk_div4), 3.64 (test clock) |
| hold buffers, share of cell area (own check) | < 10% | 0.88% | 5.21% (5.22%) |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.033% (partition) | 0.228% VDD, 0.322% VSS (0.228, 0.256) |
| utilization at the floorplan, outline of 1.1 kept | 56% | **54.2%**, 799.68 x 744.66 um | 55.2%, 3,293.76 x 1,712.34 um |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 (bench workload run) | same bench |
| DRC and LVS with the kit's decks | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (design's bench) | 27 of 30, 16 of 20 (with its second bench) |
| power at the bench's workload, typical corner (goal of the project's own configuration) | 70.0 mW (top), 13.24 mW (partition) | 10.71 mW | 66.18 mW (66.05), partitions included |

Misses, each written down where it is measured:

- A release counts the design's own bench alone for the mutants. The partition's bench
  catches 27 of 30 there with its overflow run, and its release passes. The top's bench
  catches 24 of 30 against 26 on release 1.2's top (release-5-bars in `runs/runs.csv`,
  `runs/mutants-release.rst`): of its six survivors five change no output in any run of
  the bench and the sixth (22) changes them only within what the specification allows,
  and the top's list already holds the twelve runs that the sign-off command takes
  (`tb/README.rst`, Survivors at a release). The ECO's configuration draws the same
  thirty mutants, none in the new logic, and the same six survive (release-6-bars).
- The partition starts at 54.2% utilization in its frozen outline, under the 56% that
  sized it, because the gated netlist of release 1.2 has about 10,000 um2 less of cells.
  The outlines of 1.1 are kept, so the die cost is that of 1.1. The floorplan check
  (`scripts/check_floorplan.py`) holds the frozen outline and fails above 57%.
- The lost run, which aims losses at the edges of a clearing write, stands in the ECO
  configuration's second bench, since the design's list holds the twelve runs that the
  sign-off takes: the sign-off's coverage, mutant and gate-level runs include it, a release
  does not. Of a clearing write's four clk_ref edges, a port reaches only the one where an
  output slot's drop falls; the others and the edge of the write itself are reached by the
  recovery run, which deposits codes inside the design (`make sim-recovery`, in
  `make signoff`).
- The port comparison against release 1.1 (`make port-compare`) still differs in the
  partitions' `smp_data` while `smp_valid` is low in the run from a random start, because
  start values are drawn by register name and release 1.2 renamed the gated registers.
  Against release 1.2 (`make port-compare-eco`) every port of every record matches in all
  13 runs, with the data word of `STATUS` and `ID` read responses left free.

Known weaknesses, each written down where it is measured:

- Some margins are thin: flat hold +0.034 ns at the fast corner inside a partition
  (`u_farrow_interp/mu_taken`, `runs/flat-hold-partition.rst`), skew from clk_div2 into
  clk_ref at hold 0.671 ns, and the top's shift-mode setup +0.331 ns on the `scan_en` tree
  into partition 3, whose nets gained the new registers' scan enables.
- The top's hold buffers (5.21% of cell area) sit mostly on paths into gated registers that
  already met hold without them (`runs/top-hold-buffers.rst`); the next layout should
  repair with a smaller margin.
- The sixteen SRAM wrappers' launch registers are not gated, and their trees draw 6.7 mW
  (`runs/power-gating.rst`).
- Each partition holds its paths between clock pins to 0.15 ns in shift mode; in function
  mode its own sign-off times its pins as one clock, and the flat timing is the only check
  of the top's arrival difference there (the plan, Clock tree budgets).
- The top's Liberty views were not written again for release 1.3 (see the integration
  notes).

The records in `runs/` say how each figure was reached; `runs/runs.csv` has the table
of runs and `runs/signoff.csv` the figures of the last recorded sign-off runs.

## Earlier releases

Each earlier release is built from its own checkout, at its release commit, with the
installed tools. Clone the repository again for it rather than checking out this one:

    git clone REPOSITORY rxa-1.3 && cd rxa-1.3 && git checkout 142848d && make signoff
    git clone REPOSITORY rxa-1.2 && cd rxa-1.2 && git checkout b98e48c && make signoff
    git clone REPOSITORY rxa-1.1 && cd rxa-1.1 && git checkout 26c9ad8 && make signoff

At 142848d, release 1.3, `make signoff` builds release 1.2's layouts and then the ECO on
its routed top. The patched top's hand-off (GDS, netlist, SPEF at each corner and SDC of
each mode) is written to `build/eco1/handoff/`. The partition's views, and the top's LEF
and pin order, are those of release 1.2 in `build/handoff/`.

At b98e48c, the release commit of 1.2, `make signoff` builds both levels and writes their
hand-off to `build/handoff/`. The layouts, figures and verdicts of each release are in
`runs/signoff-release.rst` and the release notes.

## RTL freeze

The RTL of release 1.0 was frozen at commit 73ce2a9. Release 1.2 opened it for the clock
gates and their enables, which the power record of 1.1 (`runs/power-1.1.rst`) asked for,
and for simulation-only arming of the partition's RTL checks, which the sign-off's
gate-level runs asked for. It is frozen again at the release commit of 1.2, and `rtl/`
now holds exactly that RTL. Release 1.3 changes it only through `eco/rtl.patch`, which
make applies to a copy; the sign-off's lock check holds `rtl/` to the frozen RTL. A
further change needs a reason from a report, a review or a failing test, named in its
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
recovery run and its failing case, takes the partition through global placement and
holds it to its constraints, floorplan and scan targets, proves the placed netlist equal
to the RTL and runs `signoff run --early` on both levels. Each check of the project's own
is also run on a broken input, on which it must fail.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.3, 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
