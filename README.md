# frascati-rxa

frascati-rxa is the four-carrier receive capture aligner of a radio-unit front-end
chip, in IHP SG13G2 at 122.88 MHz. Four hardened carrier partitions (`rxa_carrier`)
each capture one receive path on its own forwarded clock, tag every sample with the
reference time, lock a rate loop to the tags and resample onto the reference grid
with a Farrow interpolator of five taps. The top writes the four carriers into its
frame banks, reads them back at a common frame offset and delivers one aligned 128-bit
set per `clk_div4` cycle, with a frame strobe and a 48-bit timestamp. Configuration
travels as packets on a 32-bit valid/ready port. Two tops are built around the same
partition: `rxa_top` with sixteen 256x64 frame banks, and the derivative `rxa_top_b1k`
with one 1024x64 bank per carrier, for a smaller die.

![rxa_top_b1k, routed](doc/images/rxa_top_b1k.png)

The routed derivative `rxa_top_b1k` of release 1.7 (b1k-scan-3), 3,293.76 x 1,375.92 um:
the four partitions along the south side, each under its 1024x64 bank, and the frame
stores, configuration, alignment and output units in the strip along the north edge.
`make readme-pictures` draws it, `rxa_top` (`doc/images/rxa_top.png`, 3,293.76 x
1,678.32 um) and the partition (`doc/images/rxa_carrier.png`, 799.68 x 721.98 um) from
the routed databases.

## Status

Release 1.6 (see [doc/release_notes.rst](doc/release_notes.rst)) adds the derivative
`rxa_top_b1k` and takes release 1.5's ECO 2 into `rxa_top`'s RTL. Both tops have release
1.5's ports, registers, `ID` (0x52584103) and behaviour at every port, cycle for cycle,
around the same partition hard macro, whose layout is release 1.5's byte for byte. The
derivative keeps rxa_top's bank schedule, and its bank's read register loads two clk_ref
cycles after the read edge, since the 1024x64 macro's output takes 7.3 ns at the slow
corner (the plan, section Derivative rxa_top_b1k). `rxa_top` is laid out again from
`rtl/` on release 1.5's outline, pins and pin order, with its spare cells all free, and
`make equiv-release15` proves its netlist equal to release 1.5's patched RTL.

The sign-off runs in the checkout, each with `--record` where its figures moved
(carrier-signoff-15, top-signoff-16 and b1k-signoff-1 in `runs/runs.csv`), give:

- `rxa_carrier`: **SIGNOFF PASS** (30 checks).
- `rxa_top`: **SIGNOFF PASS** (30 checks, the record written).
- `rxa_top_b1k`: **SIGNOFF PASS** (30 checks, the record written).

Every check of the project's own passed on both tops (`make signoff-own` and
`make signoff-own-b1k`).

The release commit is c9ad74a. A clean clone's `make signoff` on it (release-9, 63 min,
recorded in `runs/signoff-release.rst`) rebuilt all three levels byte for byte as signed
off, the partition as release 1.5's, gave SIGNOFF PASS at `rxa_carrier`, `rxa_top` and
`rxa_top_b1k` and passed every step, and CI passed on it in 20.8 min. `signoff run
--release` (rel16-bars) passes at the partition and fails at both tops on the mutants
alone (see the misses below). The figures here come from the runs on the layouts of
commit f21e7bf, which c9ad74a rebuilds unchanged.

The figures below come from the sign-off runs (slow corner 1.08 V 125 C with 5% OCV and
extracted parasitics, hold also at the fast corner 1.32 V -40 C, power at the typical
corner) and from the project's own checks where the command does not measure a target,
on the layouts of commit b253122 (partition and `rxa_top`) and of the derivative's
b1k-hold-3 (merged at f21e7bf). Release 1.5's `rxa_top` is in brackets:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` | `rxa_top_b1k` |
|---|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +2.069 ns | +0.301 ns (+0.655) | +0.502 ns |
| hold, function mode, fast | slack >= 0 | +0.063 ns | +0.091 ns (+0.048) | +0.045 ns |
| setup, shift mode, slow (ports) | slack >= 0 | +13.093 ns | +1.490 ns (+0.901) | +1.286 ns |
| hold, shift mode, fast | slack >= 0 | +0.063 ns | +0.088 ns (+0.054) | +0.045 ns |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.315 ns (func, clk_ref); hold +0.092 ns (func, fast), +0.057 ns (shift, fast) | met: setup +0.920 ns; hold +0.045 ns (func and shift, fast) |
| bank read into its read register, slow (own check, flat) | slack >= 0 | - | +1.507 ns in one clk_ref period | +7.455 ns over two (-0.683 ns in one) |
| skew within clk_ref, function mode, derated (own check, flat) | <= 0.7 ns | - | 0.556 ns setup, 0.494 ns hold (0.623, 0.506) | 0.421 ns, 0.585 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | 0.603 ns, 0.658 ns (0.636, 0.525) | 0.536 ns, 0.556 ns |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.662 ns worst (0.498) | 0.601 ns worst |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.645 ns (3.58) | 3.668 ns |
| hold buffers, share of cell area (own check; the tops' project goal 2.5%) | < 10% | 1.23% | 2.30% (1.80%) | 2.29% |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.034% VDD, 0.028% VSS | 0.240% VDD, 0.265% VSS (0.232, 0.247) | 0.536% VDD, 0.434% VSS |
| utilization at the floorplan (floorplan check, 56% +/- 0.5%) | 56% | 55.9% | 56.0% | 55.9% |
| spare cells within 220 um of every row point, short rows included (floorplan check) | 220 um (plan) | met | met, 79 clusters | met, 55 clusters |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 | 1000 | 1000 |
| DRC and LVS with the kit's decks | clean | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws, with the second bench | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 16 of 20 | 26 of 30, 17 of 20 |
| power at the bench's workload, typical corner, SRAM access included (goal of the project's configuration; power and IR checks alone, on the same layouts) | 14.178 mW, 79.848 mW, 74.788 mW (derivative) | 11.83 mW | 77.65 mW | 70.37 mW |
| die area (goal of the project's configuration; the derivative's locked ceiling 4,800,000 um2) | at the 56% outline | 577,353 um2 | 5,527,983 um2 | 4,531,950 um2 (-18.0%) |

Misses, each written down where it is measured:

- A release counts the design's own bench alone for the mutants. By it `rxa_top` catches
  24 of 30 (survivors 1, 2, 7, 19, 20 and 22, as in release 1.5) and `rxa_top_b1k` 25 of 30
  (survivors 1, 2, 7, 20 and 30), against the bar of 26 (rel16-bars); the partition
  passes with 27.
  The locked bench holds the twelve runs that the sign-off command takes, so the second
  benches, which catch 27 and 26, are not counted there. `tb/README.rst` (Survivors at a
  release) gives each survivor's analysis for both tops.
- The lost run stands in each top's second bench, since the design's list holds the
  twelve runs that the sign-off takes: the sign-off's coverage, mutant and gate-level
  runs include it, a release does not.
- CI runs lock, design, bench and coverage of all three configurations and the mutants
  of `rxa_carrier` and `rxa_top`; the derivative's mutants run at sign-off and at a
  release only, to keep CI near its 20 minutes (21.7 min on commit 4a568a0).

Known weaknesses, each written down where it is measured:

- The derivative's bank read takes two clk_ref periods, where the requirements ask that
  each bank read fits one. The 1024x64 macro's clock to output alone is 7.3 ns at the
  slow corner, so no register on clk_ref can take it within one period; the multicycle is
  held by an RTL assertion that every bench run reaches (the plan, design review row D1).
- The power analysis weighs the macros' enable states one by one, so it reads the SRAM
  accesses low (0.9 mW for `rxa_top`'s sixteen banks). Each configuration adds what it
  leaves out per instance, from the typical Liberty's energy per access and the
  workload's access counts, 9.8 mW at `rxa_top` and 12.8 mW at the derivative, partitions
  included (the plan, SRAM access power). These figures are estimates, and like the rest
  of the power they average the whole workload run. Over the bench's workload window alone
  the tops draw 81.30 mW and 74.29 mW, so `rxa_top` then lies 1.45 mW over its goal
  (integration notes, Power).
- Hold at the fast corner is +0.045 ns at the derivative, on a scan hop into its delayed
  read registers, and the ratio-path skew of `rxa_top` is 0.662 ns, 0.038 ns under its
  limit. `rxa_top`'s setup is +0.301 ns, thinner than release 1.5's +0.655 ns.
- The derivative's 28 clock buffers that delay its frame stores' lane and read registers
  for hold are clock cells, which the hold-share check does not count; counted, its share
  would be 2.40% (`runs/b1k-hold-buffers.rst`).
- The base has no tie cell per revision bit of `ID`, since synthesis folds the constant;
  a revision change goes through spares and an existing decode net (the plan, Revision
  field of ID).
- The own scan shift simulation leaves every spare flop out by name.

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
patches), and `make equiv-release15` proves the synthesized top equal to that RTL.
Release 1.6 added the derivative's frame store in `rtl/top_b1k/`. Release 1.7 keeps the
RTL of every level at release 1.6's, which the sign-off's lock check holds it to, and
changes the bench in `tb/` alone. A further change of the RTL needs a reason from a
report, a review or a failing test, named in its commit.

## What you need

- The installed `signoff` command, which is this project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence programs that
  [tools/README.rst](tools/README.rst) names, with their versions and the step that
  each one runs.
- OpenROAD (pictures, parasitics of the own checks), KLayout's Python module (GDS
  merge), Verilator, Python 3 with pytest, `patch` (the own checks' broken copies), git
  (the reference of `make equiv-release15`, from commit dac9d4d) and the IHP SG13G2 kit
  in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this. It checks the reference model, runs
`signoff run --only lock,design,bench,coverage,mutants` at the partition and `rxa_top`
and `--only lock,design,bench,coverage` at `rxa_top_b1k`, runs the
recovery run and its failing case, takes the partition through global placement and
holds it to its constraints, floorplan, scan and spare-cell targets (with the floorplan
check seen to fail on each side of 56% +/- 0.5%, on a missing spare cluster and on
miswired spares), proves the placed netlist equal
to the RTL and runs `signoff run --early` on all three. Each check of the project's own
is also run on a broken input, on which it must fail.

## Building

| Command | Result |
|---|---|
| `make synth` | netlists of the partition and both tops in `build/synth/` |
| `make views-carrier gds-carrier` | routed partition, its LEF, Liberty (slow, typ, fast), pin order and GDS |
| `make gds-top`, `make gds-b1k` | routed `rxa_top` or `rxa_top_b1k` and its GDS on four copies of the partition |
| `make handoff` | GDS, LEF, Liberty (slow, typ, fast, in both modes), netlist, SPEF per corner and SDC by mode of rxa_carrier, rxa_top and rxa_top_b1k, with the pin order of each, in `build/handoff/` |
| `make spare-tables` | every spare cell of each of the three levels, with its place and nets, in `build/handoff/*_spares.csv` |
| `make equiv-release15` | the synthesized top proved equal to release 1.5's RTL, rebuilt from commit dac9d4d (`make equiv-release15-fault` must fail) |
| `make signoff` | all of the above from a clean checkout, the whole sign-off of `rxa_carrier`, `rxa_top` and `rxa_top_b1k`, and the project's own checks (`make signoff-own`, `make signoff-own-b1k`) |
| `make compare-frame-store` | the derivative's frame store against `rxa_top`'s banks, lane by lane, in both modes (`make compare-frame-store-faults` must fail on its broken copies) |
| `make bank-read-path` | the bank read paths into their read registers, flat (the derivative's with `make signoff-own-b1k`, and `make bank-read-path-fault-b1k` times them in one period, which must fail) |
| `make ref-time-spread` | the spread of the reference time's arrival at the four partitions' first registers, flat, at the slow and fast corners (part of the own checks of both tops) |
| `make scan-input-slack-func`, `make scan-input-slack-shift` | the flat slack of each scan input into the partitions, to set beside the top's timing of the same paths |
| `make sram-access` | each SRAM's accesses in the workload run of both tops, its access power from the typical Liberty against the last sign-off's analysis, in `doc/sram_access_power.rst`; fails where a configuration's addition differs from the derived one |
| `make readme-pictures`, `make doc-pictures` | the pictures in `doc/images/`: the README's, the floorplans and the top's clock-arrival map |
| `make doc-crossings`, `make doc-crossings-b1k` | each top's crossing table from its own check, copied into `doc/ratio_crossings.rst` and `doc/ratio_crossings_b1k.rst` |

`build/` is the output folder. Every stage writes its database, DEF and reports there
and restarts from the last one's database.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers and packet format of both levels.
- [doc/integration.rst](doc/integration.rst): what the block needs from the chip and the hand-off views.
- [doc/ratio_crossings.rst](doc/ratio_crossings.rst): every ratio crossing with its slacks and clock-arrival difference.
- [doc/ratio_crossings_b1k.rst](doc/ratio_crossings_b1k.rst): the same for the derivative rxa_top_b1k.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
