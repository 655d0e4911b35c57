# Repair and detailed placement

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Load the stitched placement
load_stage 4_scan_stitch
set timed [read_constraints]
set_dont_use $dont_use_cells
set_routing_adjustments

# Buffer high fanout nets, scan enable among them
estimate_parasitics -placement
repair_design
global_connect
report_design_area

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 5_detail_place

# Report congestion and placed timing
set reports [flow_env REPORTS_DIR]
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file [file join $reports congestion.rpt] -allow_congestion
if {$timed} {
  estimate_parasitics -global_routing
  report_clock_slack [file join $reports timing.rpt]
}
