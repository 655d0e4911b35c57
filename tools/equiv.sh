#!/usr/bin/env bash
# Equivalence of a synthesized level with its RTL
set -euo pipefail

# RTL from another folder that holds rtl/, such as an earlier release's tree
rtl_root=$(pwd -P)
if [ "${1:-}" = --rtl ]; then
    rtl_root=$(cd "$2" && pwd -P)
    shift 2
fi

level=$1
netlist=$2
stages=$3
work=$4
swapped=${5:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Sources, defines and libraries as synthesis reads them
top=$level
defines=()
case $level in
    rxa_carrier)
        units=(lib carrier)
        macros=(RM_IHPSG13_2P_256x32_c2_bm_bist)
        boxes=()
        clocks="[clk_ref, clk_div2, clk_div4, rx_clk]"
        ;;
    rxa_top)
        units=(lib carrier top)
        macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
        boxes=(--blackbox rxa_carrier)
        clocks="[clk_ref, rx0_clk, rx1_clk, rx2_clk, rx3_clk]"
        ;;
    rxa_top_b1k)
        top=rxa_top
        units=()
        mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
            designs/$level.json)
        mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["defines"]))' \
            designs/$level.json)
        defines=("${defines[@]/#/-D}")
        macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist)
        boxes=(--blackbox rxa_carrier)
        clocks="[clk_ref, rx0_clk, rx1_clk, rx2_clk, rx3_clk]"
        ;;
    *)
        echo "equiv: unknown level $level" >&2
        exit 2
        ;;
esac
sources=()
for unit in "${units[@]}"; do
    sources+=("$rtl_root"/rtl/$unit/*.sv)
done

# The frame-bank wrapper in rtl/lib belongs to the tops
if [ "$level" = rxa_carrier ]; then
    kept=()
    for source in "${sources[@]}"; do
        [ "$source" = "$rtl_root/rtl/lib/rxa_sram_1p_256x64.sv" ] || kept+=("$source")
    done
    sources=("${kept[@]}")
fi
if [ ${#units[@]} -eq 0 ]; then
    sources=("${files[@]/#/$rtl_root/}")
fi
[ -f "${sources[0]}" ] || { echo "equiv: no RTL in $rtl_root/rtl" >&2; exit 2; }
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Lay out the inputs one folder below the working folder, with no symbolic link in any path
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/stages"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/stages"

# Hold scan_en low and take scan_out off both designs once the scan flops are swapped in
remove_ports=()
constants=""
if [ "$swapped" = scan ]; then
    echo "equiv: $level with scan flops, scan_en held at 0"
    remove_ports=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    tclsh tools/scan_netlist.tcl "$work/in/net.v"
fi

# Write the reference
echo "equiv: $level reference from $rtl_root/rtl"
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${boxes[@]}" "${remove_ports[@]}" "${defines[@]}" --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Several clocks, so the guard against pulses on controls is off; crossings are the sign-off's
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
control_rule: off
clock: $clocks
$constants
hints: ['stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Only exit 0 is a proof. Exit 1 is a difference, which is listed by output and register;
# exit 2 is no answer within the budget, and a higher one a refused job or a failed run.
echo "equiv: $level check"
cd "$work"
rm -f report.json
status=0
eqcheck --config job.yaml || status=$?
grep -m1 -o 'Verdict: .*' equiv.log | sed "s/^/equiv: $level /" || true
case $status in
    0)
        echo "equiv: $level PASS"
        ;;
    1)
        echo "equiv: $level FAIL, not equivalent (eqcheck exit 1, see $work/equiv.log)"
        python3 - "$level" report.json <<'PYTHON' || true
import json
import sys

level, report = sys.argv[1], json.load(open(sys.argv[2]))
for difference in report.get("comparison", {}).get("differences", []):
    print(f"equiv: {level} differs at output {difference['golden']}")
for point in report.get("diagnosis", {}).get("failing", []):
    print(f"equiv: {level} differs at register {point['candidate'].split('$')[0].split(':')[0]}")
PYTHON
        exit 1
        ;;
    2)
        echo "equiv: $level FAIL, no answer (eqcheck exit 2, see $work/equiv.log)"
        exit 1
        ;;
    *)
        echo "equiv: $level FAIL, refused or not run (eqcheck exit $status, see $work/equiv.log)"
        exit 1
        ;;
esac
