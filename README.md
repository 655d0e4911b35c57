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

The routed derivative `rxa_top_b1k` of releases 1.9 and 1.10 (layout-19b, the same bytes in
release-13), 3,293.76 x 1,375.92 um:
the four partitions along the south side, each under its 1024x64 bank, and the frame
stores, configuration, alignment and output units in the strip along the north edge.
`make readme-pictures` draws it, `rxa_top` (`doc/images/rxa_top.png`, 3,293.76 x
1,678.32 um, release 1.10's layout of commit 9b1c7b7) and the partition (`doc/images/rxa_carrier.png`, 799.68 x 721.98 um) from
the routed databases.

## Status

Release 1.10 (see [doc/release_notes.rst](doc/release_notes.rst)) lays out `rxa_top` again
with its shift-mode hold repaired to the 0.05 ns margin of function mode: its hold buffers fall
from 2.61% to 1.43% of its cell area, under the project's goal of 2.5%, and `make signoff` now
passes every step. The ECO stage routes the nets of any violations that a round's detailed
route leaves again from the global route. The bench reads `FRAME_TIME_HI` after reset before
any `FRAME_TIME_LO` read, so a missing reset of its register fails the minreset run. The
partition and the derivative are release 1.9's layouts byte for byte, and no RTL changed since
release 1.9, which repaired four faults of the partition's RTL, made every RTL check hold for
every input that the documents allow and corrected the interface specification. The tops'
synthesized netlists, ports, registers and `ID` (0x52584103) are release 1.8's. The
derivative's bank read takes two clk_ref periods (the plan, section Derivative rxa_top_b1k).

The layouts are those of commit 9b1c7b7. A clean clone's `make signoff` on it (release-13, 87
min, recorded in `runs/signoff-release.rst`) rebuilt `rxa_top` byte for byte as in the checkout
and the partition and the derivative as in release 1.9, and gave:

- `rxa_carrier`: **SIGNOFF PASS** (28 checks, the lock not applicable outside the workspace and
  the record under `--record`).
- `rxa_top`: **SIGNOFF PASS** (29 checks).
- `rxa_top_b1k`: **SIGNOFF PASS** (29 checks).
- every own check of `rxa_top` (`make signoff-own`) and of the derivative
  (`make signoff-own-b1k`): PASS, so make ends with `signoff: every step passed`.

`signoff run --release` on the same layouts (rel110) gives **SIGNOFF PASS** at all three
levels, with the mutants counted by the design's own bench alone: 27, 26 and 27 of 30 (18,
15 and 17 of 20 in control logic). The commits after 9b1c7b7 add a broken copy to the bench
faults, run records and documents. CI (`env HOME= bash .ci/run`) passed on a clean clone of
e15a06d, which holds the flow, bench and checks of this release, in 39.6 min (ci-43).

The figures below come from the sign-off runs (slow corner 1.08 V 125 C with 5% OCV and
extracted parasitics, hold also at the fast corner 1.32 V -40 C, power at the typical
corner over the bench's workload window) and from the project's own checks where the
command does not measure a target, on the layouts of commit 9b1c7b7 (release-13, and the
release bars rel110). Release 1.9's figures of `rxa_top` are in brackets; the partition's and
the derivative's layouts, and so their figures, are release 1.9's:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` | `rxa_top_b1k` |
|---|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +1.976 ns | +0.540 ns (+0.530) | +0.425 ns |
| hold, function mode, fast | slack >= 0 | +0.103 ns | +0.052 ns (+0.099) | +0.050 ns |
| setup, shift mode, slow (ports) | slack >= 0 | +13.068 ns | +1.410 ns (+1.409) | +1.207 ns |
| hold, shift mode, fast | slack >= 0 | +0.072 ns | +0.052 ns (+0.076) | +0.050 ns |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.782 ns (func, clk_ref); hold +0.053 ns (func, fast), +0.053 ns (shift, fast) (+0.770; +0.099, +0.070) | met: setup +0.667 ns; hold +0.053 ns (func, fast), +0.019 ns (shift, fast) |
| flow's final setup against the sign-off's, ten worst ends, slow (own check) | within 0.05 ns | - | 0.001 ns (0.001) | 0.000 ns |
| reference time spread at the partitions' first registers, slow (own check, flat) | < 1 ns (alignment accuracy) | - | 0.682 ns (0.697) | 0.869 ns |
| bank read into its read register, slow (own check, flat) | slack >= 0 | - | +1.347 ns in one clk_ref period (+1.359) | +7.452 ns over two |
| skew within clk_ref, function mode, derated (own check, flat) | <= 0.7 ns | - | 0.460 ns setup, 0.381 ns hold (0.451, 0.399) | 0.421 ns, 0.467 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | 0.499 ns, 0.527 ns (0.507, 0.534) | 0.594 ns, 0.559 ns |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.568 ns worst (0.569) | 0.573 ns worst |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.541 ns (3.562) | 3.660 ns |
| hold buffers, share of cell area (own check; the tops' project goal 2.5%) | < 10% | 1.29% | 1.43% (2.61%, over the goal) | 2.31% |
| slew of every net, both modes (sign-off electrical) | 0.80 ns (plan, Slew limit) | kit's limits | met | met |
| static IR drop at the window's power, both levels added (own check) | <= 3% per rail | 0.034% VDD, 0.030% VSS | 0.214% VDD, 0.209% VSS (0.216%, 0.207%) | 0.419% VDD, 0.414% VSS |
| utilization at the floorplan (floorplan check, 56% +/- 0.5%) | 56% | 55.9% | 56.0% | 55.9% |
| spare cells within 220 um of every row point, short rows included (floorplan check) | 220 um (plan) | met | met, 79 clusters | met, 55 clusters |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 | 1000 | 1000 |
| DRC and LVS with the kit's decks | clean | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 99.5% | 100%, 99.7% | 100%, 99.7% |
| mutants caught by the design's own bench, all and control draws (release bars) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 26 of 30, 15 of 20 (26, 15; the sign-off run 25 of 30 by this bench alone, 27 of 30 with the second) | 27 of 30, 17 of 20 |
| power over the bench's workload window, typical corner, SRAM access included (goal of the project's configuration) | 14.178 mW, 79.848 mW, 74.788 mW (derivative) | 12.36 mW | 69.57 mW (69.60) | 71.98 mW |
| die area (goal of the project's configuration; the derivative's locked ceiling 4,800,000 um2) | at the 56% outline | 577,353 um2 | 5,527,983 um2 | 4,531,950 um2 |

Misses and known weaknesses, each written down where it is measured:

- No RTL changed since release 1.9, so every level draws release 1.9's mutants. At a release
  the design's bench catches 27, 26 and 27 of 30 (18, 15 and 17 of 20 in control logic), and the sign-off runs
  count `rxa_top` at 25 of 30, since they keep mutant 5 (one bank's MEN held high between
  requests), which the release run sets aside as a change of a RAM's idle pins. The partition's
  survivors 2 (a discard during the overflow handshake lost), 13 (a feeder bit inverted where
  entry 0 takes a pair) and 97 have no test, 31 is argued equivalent, and 93 is caught by the
  second bench alone (`tb/README.rst`). The tops keep release 1.8's survivors: 1 and 2 at
  `rxa_top`, 2 and 3 at the derivative, proved equivalent (`runs/top-mutant-proofs.rst`); 18
  and 23, a launch gate held open, equal at the macro pins by the bank gate proof; and
  `rxa_top`'s 15, caught by the second bench alone. The tops' control survivors were not
  analysed.
- Bits 47:32 of the reference time stay 0 for the first 2^32 clk_ref periods (34.95 s) after
  `rst_n`, longer than any run, so no run shows a fault in the path from them to
  `FRAME_TIME_HI`; the reset of its register shows only from the minreset run's random start
  and in four states (`tb/README.rst`).
- `ID` still reads 0x52584103, so software cannot tell release 1.9's partition from release
  1.8's by it, nor release 1.10's layout from release 1.9's.
- The loop latency check reads the RTL's expected time `T_k - D` and starts each update from
  the RTL's integrator rather than forming them itself, a delay of a value that stays constant
  does not show, and tags taken while a window fills are not counted. Its one branch that no run
  takes is in the check (lines 100%, branches 99.5 to 99.7% at the three levels).
- From the first edge with `scan_en` at 1 until the next `rst_n` the bench judges no output and
  counts its checks that fire, and the partition's RTL checks stay off until the eighth clk_ref
  edge of that reset, because the state is not defined there.
- The frame run's fill phase fails release 1.8's RTL only with its sweep of receive clock phases,
  and its check of the first live sets rests on the bench's tone, which put release 1.8's error
  at 46 LSB. The resets run shows the overflow left by `rst_n` only after the RTL assertion of
  release 1.8 that fires first, with `+verilator+error+limit+100` (`tb/README.rst`).
- The derivative's flat shift-mode hold at the fast corner is +0.019 ns, at a divider reset
  synchronizer.
- The whole workload run's power was not measured on the layouts of releases 1.9 and 1.10.
- The derivative's bank read takes two clk_ref periods, where the requirements ask that
  each bank read fits one. The 1024x64 macro's clock to output alone is 7.3 ns at the
  slow corner, so no register on clk_ref can take it within one period; the multicycle is
  held by an RTL assertion that every bench run reaches (the plan, design review row D1).
- A scan capture cycle does not test the OR that forms each launch gate's enable, since
  `scan_mode` holds the gates open (design review W6).
- The SRAM access power rests on the typical Liberty alone, and each configuration adds the
  mean over its instances.
- The scan run's constant-level check relies on the carriers being admitted in scan mode,
  which the specification does not promise (the run fails if too few level sets are seen),
  and the first loop update after a receive reset or an underflow is not checked at the
  ports.
- The derivative's clock buffers that delay its frame stores' lane and read registers for
  hold are clock cells, which the hold-share check does not count (`runs/b1k-hold-buffers.rst`).
- CI runs the mutants of `rxa_carrier` and `rxa_top`; the derivative's run at sign-off and
  at a release only, to keep CI near its 20 minutes.
- The base has no tie cell per revision bit of `ID`, since synthesis folds the constant;
  a revision change goes through spares and an existing decode net (the plan, Revision
  field of ID).
- The own scan shift simulation leaves every spare flop out by name.
- The hand-off's own extraction (`scripts/signoff/extract.tcl`) scales the capacitance by
  1.115 and 0.878 and the resistance by 1.016 and 0.984, against the sign-off's 1.12 and 0.88
  on capacitance alone, so the own flat checks rest on parasitics within 0.5% of the
  sign-off's.

The records in `runs/` say how each figure was reached; `runs/runs.csv` has the table
of runs and `runs/signoff.csv` the figures of the last recorded sign-off runs.

## Earlier releases

Each earlier release is built from its own checkout, at its release commit, with the
installed tools. Clone the repository again for it rather than checking out this one:

    git clone REPOSITORY rxa-1.9 && cd rxa-1.9 && git checkout a77ec93 && make signoff
    git clone REPOSITORY rxa-1.8 && cd rxa-1.8 && git checkout 7a4d5b5 && make signoff
    git clone REPOSITORY rxa-1.7 && cd rxa-1.7 && git checkout 471a9b8 && make signoff
    git clone REPOSITORY rxa-1.6 && cd rxa-1.6 && git checkout c9ad74a && make signoff
    git clone REPOSITORY rxa-1.5 && cd rxa-1.5 && git checkout dac9d4d && make signoff
    git clone REPOSITORY rxa-1.4 && cd rxa-1.4 && git checkout 29229a8 && make signoff
    git clone REPOSITORY rxa-1.3 && cd rxa-1.3 && git checkout 142848d && make signoff
    git clone REPOSITORY rxa-1.2 && cd rxa-1.2 && git checkout b98e48c && make signoff
    git clone REPOSITORY rxa-1.1 && cd rxa-1.1 && git checkout 26c9ad8 && make signoff

At a77ec93, release 1.9, `make signoff` builds the partition and the derivative as in this
release and `rxa_top` with its shift-mode hold repaired to 0.10 ns, and ends with `rxa_top`'s
hold-buffer share (2.61%) failed.

At 7a4d5b5, release 1.8, `make signoff` builds release 1.6's partition, whose window fill,
integrator saturation, overflow handshake and reference-time synchronizers release 1.9
repairs, and both tops around it, and ends with the derivative's hold-buffer share failed.

At 471a9b8, release 1.7, `make signoff` builds release 1.6's partition and `rxa_top` byte
for byte and the derivative laid out again, with the bench of that release. Its power
figures average the whole workload run, its frame-bank wrappers clock their input registers
in every cycle, and its flow times the routed tops on the router's own nominal extraction.

At c9ad74a, release 1.6, `make signoff` builds the partition, `rxa_top` and the derivative
`rxa_top_b1k` with the locked bench of that release, writes their hand-off to
`build/handoff/` and runs the own checks of both tops. Its power figures leave out most of
the SRAMs' access power, and its derivative times the scan inputs without clock latency.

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
changes the bench in `tb/` alone. Release 1.8 gates the frame-bank wrappers' input
registers in `rtl/lib/rxa_sram_1p_256x64.sv`, `rtl/top/` and `rtl/top_b1k/`, for the clock
power that the window's power record found behind them; the partition's RTL and the bench
were release 1.7's. Release 1.9 repairs the partition's RTL in `rtl/carrier/` (the window's
fill, the integrator's saturation, the overflow handshake under `rst_n` and the reset of the
reference-time synchronizers) and the RTL checks of every level, for the faults that the new
phases of the bench in `tb/` show; the tops' synthesized netlists are unchanged. The lock
check holds the library RTL but the frame-bank wrapper. A further change of the RTL needs a
reason from a report, a review or a failing test, named in its commit.

## What you need

- The installed `signoff` command, which is this project's sign-off. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence programs that
  [tools/README.rst](tools/README.rst) names, with their versions and the step that
  each one runs.
- OpenROAD (pictures, parasitics of the own checks), KLayout's Python module (GDS
  merge), Verilator, Yosys and SBY (the bank gate proof), Python 3 with pytest, `patch` (the own checks' broken copies), git
  (the reference of `make equiv-release15`, from commit dac9d4d) and the IHP SG13G2 kit
  in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this. It checks the reference model, runs
`signoff run --only lock,design,bench,coverage,mutants` at the partition and `rxa_top`
and `--only lock,design,bench,coverage` at `rxa_top_b1k`, runs the
recovery run and its failing case, runs the bank gate proof and the loop latency check with
their broken copies, takes
the partition through global placement and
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
| `make sram-access` | each SRAM's accesses over the bench's workload window, its access power from the typical Liberty against the last sign-off's analysis, in `doc/sram_access_power.rst`; fails where a configuration's addition differs from the derived one |
| `make bank-gate-proof` | each gated frame-bank column proved equal to release 1.7's at the macro pins, in function and scan mode (`make bank-gate-proof-fault` must find a difference on its broken copies) |
| `make timing-correlation` | the flow's final setup slack against the sign-off's ten worst ends at both tops, in `runs/timing-correlation-*.rst`; fails over 0.05 ns (`make timing-correlation-faults` must fail) |
| `make loop-latency-fault` | the bench on the RTL, where the partition's loop latency check must measure tags in every carrier, and on five broken copies, on each of which its own part of the check must fire |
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
- [doc/sram_access_power.rst](doc/sram_access_power.rst): each SRAM's access power at the workload against the power analysis's own figure (generated by `make sram-access`).
- [doc/power_budget.rst](doc/power_budget.rst): each level's power by kind over the workload window, for the chip's budget (included in the integration notes).
- [doc/handoff_figures.rst](doc/handoff_figures.rst): clock latencies and port delays of the hand-off views.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.9, 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
