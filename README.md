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

The routed top of release 1.5 (spares-6), 3,293.76 x 1,678.32 um: the four partitions
along the south side, each under its column of four frame banks, and the configuration,
alignment and output units in the strip along the north edge. `make readme-pictures` draws
it, and the partition alone (`doc/images/rxa_carrier.png`, 799.68 x 721.98 um), from the
routed databases.

## Status

Release 1.5 (see [doc/release_notes.rst](doc/release_notes.rst)) puts planned spare cells
into both levels and uses them for a metal-only change on the routed top (ECO 2): `STATUS`
bit 2 is now cleared once, at the first clk_ref edge after the clearing write takes effect,
as bits 19:16 are, and `ID` reads 0x52584103. The partition carries 22 clusters of spares
(5,030 um2, 1.9% of its cell area) and the top 77 (16,825 um2, 3.8%), each kind within
220 um of every row. The ECO rewires five spares and reroutes 15 nets on Metal1 to Metal5:
no cell is added, removed, moved or resized. Both levels keep release 1.4's outlines, pins
and pin order. The plan's sections Spare cells and ECO 2 derive both, and `runs/spares-1.5.rst`
and `runs/eco2.rst` record the runs.

The sign-off runs on these layouts in the checkout (carrier-signoff-14, top-signoff-15 and
eco2-signoff-3 in `runs/runs.csv`, each with `--record`) give:

- `rxa_carrier`: **SIGNOFF PASS** (29 checks and the record written).
- `rxa_top`, the base: **SIGNOFF PASS** (30 checks and the record written).
- `rxa_top_eco2`, the patched top: **SIGNOFF PASS** (31 checks and the record written),
  its `[frozen]` table passing with 0 cells added, removed, moved or resized and 15 nets
  rerouted against a goal of 20.

Every check of the project's own passed on the base and on the patched top at the
release commit, in both modes.

The release commit is dac9d4d. A clean clone's `make signoff` on it (release-8, 72 min,
recorded in `runs/signoff-release.rst`) rebuilt both levels and the patched top byte for
byte as signed off, gave SIGNOFF PASS at `rxa_carrier`, `rxa_top` and `rxa_top_eco2` and
passed every step, and CI passed on it in 20.7 min. `signoff run --release`
(release15-bars) passes at the partition and fails at the base top and the patched top on
the mutants alone (see the misses below). The figures here come from the runs on commit
dac9d4d's layouts.

This checkout holds ECO 2's change in `rtl/` and `tb/`, so its `make signoff` builds
the top from that RTL in full and no longer runs the ECO. Release 1.5 and its patched top
are built from commit dac9d4d (see Earlier releases). `make equiv-release15` proves the
checkout's synthesized top equal to release 1.5's RTL, rebuilt from that commit
(`runs/equiv-release15.rst`).

The figures below come from the sign-off runs (slow corner 1.08 V 125 C with 5% OCV and
extracted parasitics, hold also at the fast corner 1.32 V -40 C, power at the typical
corner) and from the project's own checks where the command does not measure a target.
They are the patched top's, which read the base's to within a few ps. Release 1.4's
figure is in brackets:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` (patched) |
|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +2.069 ns (+2.042) | +0.655 ns (+0.318) |
| hold, function mode, fast | slack >= 0 | +0.063 ns (+0.102) | +0.048 ns (+0.062) |
| setup, shift mode, slow | slack >= 0 | +13.093 ns (+13.067) | +0.901 ns (+0.788) |
| hold, shift mode, fast | slack >= 0 | +0.063 ns (+0.095) | +0.054 ns (+0.057) |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.831 ns (func, clk_ref), +12.344 ns (shift); hold +0.051 ns (func, fast), +0.087 ns inside a partition, +0.056 ns (shift, fast) |
| skew within each domain, function mode, derated (own check, flat) | <= 0.7 ns | - | met: clk_ref 0.623 ns (setup), 0.506 ns (hold) (0.590, 0.495); others 0.12 to 0.34 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | met: 0.636 ns (setup), 0.525 ns (hold) (0.606, 0.600) |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.23 to 0.50 ns (0.26 to 0.58) |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.58 ns (clk_ref; 3.77), 3.35 (clk_div2), 3.34 (clk_div4), 3.58 (test clock) |
| hold buffers, share of cell area (own check; the top's project goal 2.5%) | < 10% | 1.23% (1.29%) | 1.80% (1.86%) |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.034% VDD, 0.028% VSS (partition) | 0.232% VDD, 0.247% VSS, both levels (0.267, 0.309) |
| utilization at the floorplan (floorplan check, 56% +/- 0.5%) | 56% | 55.9%, 799.68 x 721.98 um | 56.0%, 3,293.76 x 1,678.32 um |
| spare cells within reach of every row, each kind (floorplan check) | 220 um (plan) | 205 um worst | 210 um worst |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 (bench workload run) | same bench |
| DRC and LVS with the kit's decks | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (design's bench) | 27 of 30, 16 of 20 (with its second bench); 24 of 30 by the design's bench, which a release counts |
| power at the bench's workload, typical corner (goal of the project's own configuration) | 70.0 mW (top), 13.24 mW (partition) | 10.89 mW (10.83) | 68.02 mW (67.00), partitions included |

Misses, each written down where it is measured:

- A release counts the design's own bench alone for the mutants. The partition's bench
  catches 27 of 30 there. The top's bench catches 24 of 30 at the base and at the patched
  top against the bar of 26 (release15-bars), with the six survivors of releases 1.3 and
  1.4, 1, 2, 7, 19, 20 and 22 (`tb/README.rst`, Survivors at a release, and
  `runs/mutants-release.rst`): the top's list
  already holds the twelve runs that the sign-off command takes, so the second bench, which
  catches 27 of 30, is not counted there.
- The lost run stands in the top's second bench, since the design's list holds the twelve
  runs that the sign-off takes: the sign-off's coverage, mutant and gate-level runs include
  it, a release does not.
- At the release commit the ECO's patched copy ran its lock, design, bench and coverage
  in CI, but its mutants only at sign-off and at a release, to keep CI near its 20
  minutes: CI with all three configurations' mutants took 29.9 min under load, and
  without the patched copy's 20.7 min.

Known weaknesses, each written down where it is measured:

- The partition's own hold at sign-off is +0.063 ns and the top's function-mode hold
  +0.048 ns at the fast corner, thinner than release 1.4's +0.102 and +0.062 ns; the
  flat hold inside a partition (+0.087 ns) and in shift mode (+0.056 ns) hold release
  1.4's margins (`runs/spares-1.5.rst`).
- The rows of the 19.68 um channels between the top's bank columns take no spare cluster,
  and the nearest cluster stands up to 231 um from them, beyond the 220 um reach; they
  hold clock buffers and repeaters only. The top's port band holds no spare flop.
- The base has no tie cell per revision bit of `ID`, since the locked RTL and synthesis
  fold the constant; each bit is changed through spares and an existing decode net
  (the plan, Revision field of ID).
- The own scan shift simulation leaves every spare flop out by name; a later ECO that
  stitches a spare flop into a chain must list it there as the floorplan check's chain
  test already takes it. ECO 2 uses no spare flop.
- The spare trial layouts ran before the plan's section on spares was written and
  reviewed; the plan took its figures from the last of them.
- The sixteen SRAM wrappers' launch registers are not gated, and their trees draw 6.7 mW
  (`runs/power-gating.rst`).

The records in `runs/` say how each figure was reached; `runs/runs.csv` has the table
of runs and `runs/signoff.csv` the figures of the last recorded sign-off runs.

## Earlier releases

Each earlier release is built from its own checkout, at its release commit, with the
installed tools. Clone the repository again for it rather than checking out this one:

    git clone REPOSITORY rxa-1.5 && cd rxa-1.5 && git checkout dac9d4d && make signoff
    git clone REPOSITORY rxa-1.4 && cd rxa-1.4 && git checkout 29229a8 && make signoff
    git clone REPOSITORY rxa-1.3 && cd rxa-1.3 && git checkout 142848d && make signoff
    git clone REPOSITORY rxa-1.2 && cd rxa-1.2 && git checkout b98e48c && make signoff
    git clone REPOSITORY rxa-1.1 && cd rxa-1.1 && git checkout 26c9ad8 && make signoff

At dac9d4d, release 1.5, `make signoff` builds both levels with their spare cells and
writes their hand-off to `build/handoff/`, then runs the metal-only ECO on the routed top
and writes the patched top's hand-off to `build/eco2/handoff/`. Integrate the patched top,
with the partition's views from `build/handoff/`.

At 29229a8, the release commit of 1.4, `make signoff` builds both levels without spares
and writes their hand-off to `build/handoff/`.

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
gate-level runs asked for. Release 1.3 changed it through a patch that make applied to a
copy for the ECO on the routed top. Release 1.4 takes that change into `rtl/` and `tb/`,
which now hold exactly the RTL and bench of release 1.3, and the sign-off's lock check
holds them to it. Release 1.5 kept `rtl/` and `tb/` as they were and made its change of
`STATUS` bit 2 and `ID` through `eco/rtl.patch` and its bench change `eco/bench.patch`,
which make applied to a copy for the ECO. The checkout now takes that change into `rtl/`
and `tb/`, which hold exactly the RTL and bench of release 1.5 (commit dac9d4d with both
patches). The sign-off's lock check holds the bench to it, and `make equiv-release15`
proves the synthesized top equal to that RTL. A further change needs a reason from a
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
recovery run and its failing case, takes the partition through global placement and
holds it to its constraints, floorplan, scan and spare-cell targets (with the floorplan
check seen to fail on each side of 56% +/- 0.5%, on a missing spare cluster and on
miswired spares), proves the placed netlist equal
to the RTL and runs `signoff run --early` on both levels. Each check of the project's own
is also run on a broken input, on which it must fail.

## Building

| Command | Result |
|---|---|
| `make synth` | netlists of both levels in `build/synth/` |
| `make views-carrier gds-carrier` | routed partition, its LEF, Liberty (slow, typ, fast), pin order and GDS |
| `make gds-top` | routed top and its GDS on four copies of the partition |
| `make handoff` | GDS, LEF, Liberty (slow, typ, fast, in both modes), netlist, SPEF per corner and SDC by mode of rxa_carrier, rxa_top and rxa_top_b1k, with the pin order of each, in `build/handoff/` |
| `make spare-tables` | every spare cell of each of the three levels, with its place and nets, in `build/handoff/*_spares.csv` |
| `make equiv-release15` | the synthesized top proved equal to release 1.5's RTL, rebuilt from commit dac9d4d (`make equiv-release15-fault` must fail) |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of both levels and the project's own checks |
| `make readme-pictures`, `make doc-pictures` | the pictures in `doc/images/`: the README's, the floorplans and the top's clock-arrival map |
| `make doc-crossings-b1k` | the derivative's crossing table from its own check, copied into `doc/ratio_crossings_b1k.rst` |

`build/` is the output folder. Every stage writes its database, DEF and reports there
and restarts from the last one's database.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers and packet format of both levels.
- [doc/integration.rst](doc/integration.rst): what the block needs from the chip and the hand-off views.
- [doc/ratio_crossings.rst](doc/ratio_crossings.rst): every ratio crossing with its slacks and clock-arrival difference.
- [doc/ratio_crossings_b1k.rst](doc/ratio_crossings_b1k.rst): the same for the derivative rxa_top_b1k.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
