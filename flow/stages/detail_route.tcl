# Detailed route stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]

# Load the global routes
load_stage_corners 7_global_route {slow fast}
read_built_constraints
set_routing_adjustments

# Fill the rows first, since fill placed after routing can break spacing
filler_placement $fill_cells
global_connect

# Route and check
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1
check_antennas -report_file [file join $reports antenna_route.rpt]
write_stage 8_detail_route

# Report the extracted timing
extract_routed
report_corner_slack [file join $reports detail_route_slack.rpt]
report_tns
report_wns
