# Timing of the patched top in each mode

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/rxa_top/setup.tcl
set reports [flow_env REPORTS_DIR]
set mode [flow_env ECO_MODE]

read_corner_libraries {slow fast}
read_db [file join [flow_env RESULTS_DIR] final.odb]
set ::clock_tree_built 1
read_sdc [string map [list .func.sdc .$mode.sdc] [flow_env SDC_FILE]]
source $::platform_dir/setRC.tcl
extract_routed
report_corner_slack [file join $reports final_${mode}_slack.rpt]
