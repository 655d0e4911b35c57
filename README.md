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

The routed top of release 1.4 (top-56-7), 3,293.76 x 1,678.32 um: the four partitions
along the south side, each under its column of four frame banks, and the configuration,
alignment and output units in the strip along the north edge. `make readme-pictures` draws
it, and the partition alone (`doc/images/rxa_carrier.png`, 799.68 x 721.98 um), from the
routed databases.

## Status

Release 1.4 (see [doc/release_notes.rst](doc/release_notes.rst)) has the function of
release 1.3, the lost-carrier flags of `STATUS` and revision 0x02 of `ID`, now in the RTL,
and lays out both levels again in outlines sized at 56% utilization: the partition at
799.68 x 721.98 um (55.9% at the floorplan, 3.0% less die area than 1.3) and the top at
3,293.76 x 1,678.32 um (56.0%, 2.0% less). The top's hold buffers fall from 5.21% to
1.86% of its cell area. The derivation is in the plan's section Floorplan, the area of
release 1.3 by kind and stage in `runs/area-1.3.rst`, and the layout runs in
`runs/layout-1.4.rst`.

Its release commit is 29229a8. A clean clone's `make signoff` on it (release-7, 41 min,
recorded in `runs/signoff-release.rst`) rebuilt both layouts byte for byte as signed off,
gave SIGNOFF PASS at both levels and passed every step, and CI passed on it in 18.2 min.
The figures here come from commit 29229a8's runs. The sign-off runs on these layouts in
the checkout (carrier-signoff-10 and top-signoff-12 in `runs/runs.csv`, the top's with
`--record`) give:

- `rxa_carrier`: **SIGNOFF PASS** (30 checks), the record within 2%.
- `rxa_top`: **SIGNOFF PASS** (30 checks), with the partition's run as its levels basis.

Every check of the project's own passes on the top with its partitions, in both modes
(`make signoff-own`). `signoff run --release` passes at the partition and fails at the
top on the mutants alone (release14-bars and release14-bars-2, see the misses below).

The figures below come from the sign-off runs (slow corner 1.08 V 125 C with 5% OCV and
extracted parasitics, hold also at the fast corner 1.32 V -40 C, power at the typical
corner) and from the project's own checks where the command does not measure a target.
Release 1.3's figure is in brackets:

| Target (specification) | Limit | `rxa_carrier` | `rxa_top` |
|---|---|---|---|
| setup, function mode, slow | slack >= 0 | +2.042 ns (+1.954) | +0.318 ns (+0.419) |
| hold, function mode, fast | slack >= 0 | +0.102 ns (+0.082) | +0.062 ns (+0.082) |
| setup, shift mode, slow | slack >= 0 | +13.067 ns (+12.257) | +0.788 ns, a partition's chain end to `scan_out` (+0.331, `scan_en` into partition 3) |
| hold, shift mode, fast | slack >= 0 | +0.095 ns (+0.074) | +0.057 ns (+0.072) |
| flat timing of both levels, both modes, every corner (own check) | slack >= 0 | - | met: setup +0.338 ns (func, clk_ref), +12.236 ns (shift); hold +0.064 ns (func, fast), +0.043 ns (shift, fast) |
| skew within each domain, function mode, derated (own check, flat) | <= 0.7 ns | - | met: clk_ref 0.590 ns (setup), 0.495 ns (hold) (0.665, 0.609); others 0.11 to 0.39 ns |
| skew within the test clock, shift mode, derated (own check, flat) | <= 0.7 ns | - | met: 0.606 ns (setup), 0.600 ns (hold) (0.563, 0.655) |
| skew between clk_ref and each divided clock at ratio-path registers (own check, flat) | <= 0.7 ns | - | 0.26 to 0.58 ns (0.37 to 0.67) |
| insertion delay from the clk_ref pin, late-derated (own check, flat) | <= 5.1 ns | - | 3.77 ns (clk_ref; 3.61), 3.57 (clk_div2), 3.61 (clk_div4), 3.83 (test clock) |
| hold buffers, share of cell area (own check; the top's project goal 2.5%) | < 10% | 1.29% (0.88%) | 1.86% (5.21%) |
| static IR drop, both levels added (own check) | <= 3% per rail | 0.035% VDD, 0.032% VSS (partition) | 0.267% VDD, 0.309% VSS, both levels (0.228, 0.322) |
| utilization at the floorplan (floorplan check, 56% +/- 0.5%) | 56% | 55.9%, 799.68 x 721.98 um (54.2%) | 56.0%, 3,293.76 x 1,678.32 um (55.2%) |
| throughput after alignment, sets per 1,000 clk_div4 cycles | 1000 | 1000 (bench workload run) | same bench |
| DRC and LVS with the kit's decks | clean | clean | clean |
| coverage of lines and branches, design's own bench | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (design's bench) | 27 of 30, 16 of 20 (with its second bench); 24 of 30 by the design's bench at a release |
| power at the bench's workload, typical corner (goal of the project's own configuration) | 70.0 mW (top), 13.24 mW (partition) | 10.83 mW (10.71) | 67.00 mW (66.18), partitions included |

Misses, each written down where it is measured:

- A release counts the design's own bench alone for the mutants. The partition's bench
  catches 27 of 30 there and its release passes. The top's bench catches 24 of 30 against
  26 (release14-bars-2 in `runs/signoff-release.rst`), with the same six survivors as in
  release 1.3 (1, 2, 7, 19, 20 and 22): five change no output in any run of the bench and
  the sixth (22) changes them only within what the specification allows, and the top's
  list already holds the twelve runs that the sign-off command takes (`tb/README.rst`,
  Survivors at a release, and `runs/mutants-release.rst`). The bench is locked.
- The lost run, which aims losses at the edges of a clearing write, stands in the top's
  second bench, since the design's list holds the twelve runs that the sign-off takes:
  the sign-off's coverage, mutant and gate-level runs include it, a release does not. Of
  a clearing write's four clk_ref edges, a port reaches only the one where an output
  slot's drop falls; the recovery run reaches the others by deposits inside the design
  (`make sim-recovery`, in `make signoff`).

Known weaknesses, each written down where it is measured:

- The top's flat hold in shift mode is +0.043 ns at the fast corner
  (`u_ref_timer/sync_q`), and the layout repairs shift-mode hold to 0.10 ns on its own
  extraction because the flat timing on the fast corner's parasitics read up to 0.05 ns
  less (`runs/layout-1.4.rst`).
- The scan inputs' routes to the partitions are bounded without clock latency while the
  partition's view takes its internal clock latency off the pin's setup, so the top's own
  timing reads them about 1.1 ns better than the flat timing; the layout repairs them
  against a 6.9 ns target for that reason.
- The sixteen SRAM wrappers' launch registers are not gated, and their trees draw 6.7 mW
  (`runs/power-gating.rst`).
- Each partition holds its paths between clock pins to 0.15 ns in shift mode and 0.19 ns
  in function mode beyond the hold uncertainty, from a loss model of the top's balance;
  the flat timing is the check of both (the plan, Margins at 56%).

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
gate-level runs asked for. Release 1.3 changed it through a patch that make applied to a
copy for the ECO on the routed top. Release 1.4 takes that change into `rtl/` and `tb/`,
which now hold exactly the RTL and bench of release 1.3, and the sign-off's lock check
holds them to it. A further change needs a reason from a report, a review or a failing
test, named in its commit.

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
holds it to its constraints, floorplan and scan targets (with the floorplan check seen to fail on each side of 56% +/- 0.5%), proves the placed netlist equal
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.4, 1.3, 1.2, 1.1 and 1.0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/model.rst](doc/model.rst): the reference model.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
