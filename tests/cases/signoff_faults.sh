#!/bin/sh
# Own sign-off checks on broken inputs

cases=tests/cases
out=${SIGNOFF_OWN_DIR:?}
mk=${SIGNOFF_OWN_MK:?}
make_cmd=${MAKE:-make}
level=${TOP_LEVEL:-rxa_top}
top_cell=${TOP_GDS_CELL:-rxa_top}
constraints=${TOP_CONSTRAINTS:-constraints/rxa_top}
mkdir -p "$out"
missed=0

# Run one case, which must fail with a line that matches the pattern: name, pattern, command
expect_fail() {
  name=$1
  pattern=$2
  shift 2
  echo "case $name"
  "$@" > "$out/$name.log" 2>&1
  status=$?
  if test $status -ne 0 && grep -E -q "$pattern" "$out/$name.log"; then
    echo "  PASS  $name: $(grep -E -m1 "$pattern" "$out/$name.log" | cut -c1-160)"
  else
    echo "  FAIL  $name: exit $status, no line matching '$pattern', see $out/$name.log"
    missed=$((missed + 1))
  fi
}

# Flat timing with an output far too late, and with the partition's typical parasitics missing
expect_fail flat_late_output '^FAIL +func +slow +setup +clk_div4_out ' \
  $make_cmd --no-print-directory -f "$mk" flat-timing-func SIGNOFF_OWN_DIR="$out/flat_late_output" \
  FLAT_EXTRA_SDC=$cases/signoff_late_output.sdc FLAT_CORNER_LIST=slow
mkdir -p "$out/slow_only"
ln -sf "$(realpath "${CARRIER_PARASITICS:?}/slow.spef")" "$out/slow_only/slow.spef"
ln -sf "$(realpath "$CARRIER_PARASITICS/rxa_carrier.v")" "$out/slow_only/rxa_carrier.v"
expect_fail flat_no_parasitics '^FAIL  CARRIER_PARASITICS: cannot read .*typ.spef' \
  $make_cmd --no-print-directory -f "$mk" flat-timing-func SIGNOFF_OWN_DIR="$out/flat_no_parasitics" \
  CARRIER_PARASITICS="$out/slow_only" FLAT_CORNER_LIST="slow typ"

# Reference time with partition 3's Gray copies far too slow, and with the fast parasitics missing
expect_fail ref_time_slow_copies '^FAIL  reference time spread at slow: [0-9.]+ ns early to late' \
  $make_cmd --no-print-directory -f "$mk" ref-time-spread-slow SIGNOFF_OWN_DIR="$out/ref_time_slow_copies" \
  FLAT_EXTRA_SDC=$cases/signoff_slow_ref_time.sdc
expect_fail ref_time_no_parasitics '^FAIL  CARRIER_PARASITICS: cannot read .*fast.spef' \
  $make_cmd --no-print-directory -f "$mk" ref-time-spread-fast SIGNOFF_OWN_DIR="$out/ref_time_no_parasitics" \
  CARRIER_PARASITICS="$out/slow_only"

# Flat timing with a frame bank other than the one that the netlist holds
if test -n "${FAULT_BANK_MASTER:-}"; then
  expect_fail flat_wrong_bank '^FAIL  [0-9]+ instances have no Liberty cell, first .*u_macro' \
    $make_cmd --no-print-directory -f "$mk" flat-timing-func SIGNOFF_OWN_DIR="$out/flat_wrong_bank" \
    TOP_BANK_MASTER="$FAULT_BANK_MASTER" FLAT_CORNER_LIST=slow
fi

# Skew and insertion delay with clock paths 60% slower
expect_fail clock_slow_tree '^FAIL  insertion delay clk_(ref|div2|div4) ' \
  $make_cmd --no-print-directory -f "$mk" clock-skew SIGNOFF_OWN_DIR="$out/clock_slow_tree" \
  FLAT_EXTRA_SDC=$cases/signoff_slow_tree.sdc

# Skew within clk_div4 with one leaf buffer of its tree far too slow
expect_fail clock_late_leaf '^FAIL  skew within clk_div4 hold ' \
  $make_cmd --no-print-directory -f "$mk" clock-skew SIGNOFF_OWN_DIR="$out/clock_late_leaf" \
  FLAT_EXTRA_SDC=$cases/signoff_late_leaf.sdc

# Crossing table with the NCO phase crossing cut
expect_fail crossing_cut '^FAIL  no timed paths from clk_div4 to clk_div2' \
  $make_cmd --no-print-directory -f "$mk" crossing-table SIGNOFF_OWN_DIR="$out/crossing_cut" \
  FLAT_EXTRA_SDC=$cases/signoff_cut_ratio.sdc

# Hold buffers over a tenth of the cell area, and a core far too large
if test "${FAULT_PARTITION:-yes}" = yes; then
  expect_fail hold_heavy '^FAIL  rxa_carrier hold buffers 3 cells' \
    $make_cmd --no-print-directory -f "$mk" hold-share-carrier SIGNOFF_OWN_DIR="$out/hold_heavy" \
    CARRIER_FINAL_DEF=$cases/signoff_hold_heavy.def
  expect_fail sparse_core '^FAIL  rxa_carrier utilization 0\.' \
    $make_cmd --no-print-directory -f "$mk" utilization-carrier SIGNOFF_OWN_DIR="$out/sparse_core" \
    CARRIER_FINAL_DEF=$cases/signoff_sparse_core.def
fi

# Top's hold buffers at 3.15%, inside the specification's limit and over the project's goal
expect_fail hold_over_goal "^FAIL  $level hold buffers 3\\.15% .*goal at most 2\\.5%" \
  $make_cmd --no-print-directory -f "$mk" hold-share-top SIGNOFF_OWN_DIR="$out/hold_over_goal" \
  TOP_FINAL_DEF=$cases/signoff_hold_goal.def

# Top with its macros alone, far under the utilization window
python3 $cases/signoff_sparse_top.py "$TOP_FINAL_DEF" "$out/sparse_top.def" > "$out/sparse_top_def.log" 2>&1
expect_fail sparse_top "^FAIL  $level utilization [0-9.]+%: [0-9]+ um2 of cells and [0-9]+ um2 of SRAM" \
  $make_cmd --no-print-directory -f "$mk" utilization-top SIGNOFF_OWN_DIR="$out/sparse_top" \
  TOP_FINAL_DEF="$out/sparse_top.def"

# Top without one spare cluster, and the partition's spare cells wired against the plan
python3 $cases/missing_spare_cluster.py --level "$level" --def "$TOP_FINAL_DEF" --lef "$CARRIER_ABSTRACT" \
  --out "$out/missing_spare_cluster.def" --write-only > "$out/missing_spare_cluster_def.log" 2>&1
expect_fail missing_spare_cluster "^FAIL  floorplan and scan of $level: .*spare cluster count" \
  $make_cmd --no-print-directory -f "$mk" floorplan-top SIGNOFF_OWN_DIR="$out/missing_spare_cluster" \
  TOP_FINAL_DEF="$out/missing_spare_cluster.def" TOP_FLOORPLAN_DEF="${TOP_FLOORPLAN_DEF:?}"
if test "${FAULT_PARTITION:-yes}" = yes; then
  python3 $cases/broken_spare_wiring.py --def "$CARRIER_FINAL_DEF" --out "$out/broken_spare_wiring.def" \
    --write-only > "$out/broken_spare_wiring_def.log" 2>&1
  expect_fail broken_spare_wiring '^FAIL  floorplan and scan of rxa_carrier: .*spare outputs unconnected, spare flop clocks' \
    $make_cmd --no-print-directory -f "$mk" floorplan-carrier SIGNOFF_OWN_DIR="$out/broken_spare_wiring" \
    CARRIER_FINAL_DEF="$out/broken_spare_wiring.def" CARRIER_FLOORPLAN_DEF="${CARRIER_FLOORPLAN_DEF:?}"
fi

# Wide TopMetal2 line 3 um beside a strap
${PYTHON_EXE:-python3} $cases/signoff_tm2_close.py "$out/tm2_close.gds" "$top_cell" > "$out/tm2_close_gds.log" 2>&1
expect_fail tm2_close "^FAIL  TopMetal2 spacing of $top_cell: .* 1 places closer" \
  $make_cmd --no-print-directory -f "$mk" topmetal2-spacing SIGNOFF_OWN_DIR="$out/tm2_close" \
  TOP_FINAL_GDS="$out/tm2_close.gds"

# IR drops that pass alone and fail added, a run of another layout, a run over the whole workload
# run and a top that counted its partitions at another figure
python3 $cases/signoff_ir_runs.py "$out/ir_runs" $cases/signoff_hold_heavy.def > "$out/ir_runs.log" 2>&1
expect_fail ir_sum '^FAIL  IR drop VDD summed 3\.08' \
  $make_cmd --no-print-directory -f "$mk" ir-drop-sum SIGNOFF_OWN_DIR="$out/ir_sum" \
  CARRIER_SIGNOFF_RUN="$out/ir_runs/partition" TOP_SIGNOFF_RUN="$out/ir_runs/top" \
  CARRIER_FINAL_DEF=$cases/signoff_hold_heavy.def TOP_FINAL_DEF=$cases/signoff_hold_heavy.def
expect_fail ir_stale 'judged another' \
  $make_cmd --no-print-directory -f "$mk" ir-drop-sum SIGNOFF_OWN_DIR="$out/ir_stale" \
  CARRIER_SIGNOFF_RUN="$out/ir_runs/partition" TOP_SIGNOFF_RUN="$out/ir_runs/stale" \
  CARRIER_FINAL_DEF=$cases/signoff_hold_heavy.def TOP_FINAL_DEF=$cases/signoff_hold_heavy.def
expect_fail ir_whole 'averages the whole workload run' \
  $make_cmd --no-print-directory -f "$mk" ir-drop-sum SIGNOFF_OWN_DIR="$out/ir_whole" \
  CARRIER_SIGNOFF_RUN="$out/ir_runs/partition" TOP_SIGNOFF_RUN="$out/ir_runs/whole" \
  CARRIER_FINAL_DEF=$cases/signoff_hold_heavy.def TOP_FINAL_DEF=$cases/signoff_hold_heavy.def
expect_fail ir_misread 'counted each rxa_carrier at 11.83 mW' \
  $make_cmd --no-print-directory -f "$mk" ir-drop-sum SIGNOFF_OWN_DIR="$out/ir_misread" \
  CARRIER_SIGNOFF_RUN="$out/ir_runs/partition" TOP_SIGNOFF_RUN="$out/ir_runs/misread" \
  CARRIER_FINAL_DEF=$cases/signoff_hold_heavy.def TOP_FINAL_DEF=$cases/signoff_hold_heavy.def

# Clock-path slew limit that no script measures
expect_fail clock_slew '^FAIL  clock-path slew: the constraints limit' \
  $make_cmd --no-print-directory -f "$mk" clock-slew-limit SIGNOFF_OWN_DIR="$out/clock_slew" \
  CLOCK_SLEW_SDC="$constraints.func.sdc $cases/signoff_clock_slew.sdc"

if test $missed -gt 0; then
  echo "own sign-off faults: $missed cases were not caught"
  exit 1
fi
echo "own sign-off faults: every case caught"
