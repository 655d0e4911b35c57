#!/usr/bin/env bash
# Equivalence of a synthesized level with its RTL
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$4
swapped=${5:-}
root=$(pwd -P)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Sources, defines and libraries as synthesis reads them
top=$level
defines=()
case $level in
    rxa_carrier)
        sources=(rtl/lib/*.sv rtl/carrier/*.sv)
        macros=(RM_IHPSG13_2P_256x32_c2_bm_bist)
        boxes=()
        clocks="[clk_ref, clk_div2, clk_div4, rx_clk]"
        ;;
    rxa_top)
        sources=(rtl/lib/*.sv rtl/carrier/*.sv rtl/top/*.sv)
        macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist)
        boxes=(--blackbox rxa_carrier)
        clocks="[clk_ref, rx0_clk, rx1_clk, rx2_clk, rx3_clk]"
        ;;
    rxa_top_b1k)
        top=rxa_top
        mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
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
echo "equiv: $level reference"
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${boxes[@]}" "${remove_ports[@]}" "${defines[@]}" --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]/#/$root/}"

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

# Only exit 0 is a proof
echo "equiv: $level check"
cd "$work"
if eqcheck --config job.yaml; then
    echo "equiv: $level PASS"
else
    status=$?
    echo "equiv: $level FAIL (eqcheck exit $status, see $work/equiv.log)"
    exit 1
fi
