# Global route stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]

# Load the clock trees with the slow and fast corners
load_stage_corners 6_clock_tree {slow fast}
read_built_constraints
read_repair_targets
set_dont_use $dont_use_cells
set_routing_adjustments

# Protect the gates behind the partition's edge
switch $pin_diodes {
  input_ports { protect_input_ports }
  partition_loads { protect_partition_loads $partition_master }
}
join_regions
detailed_placement
global_connect

# Route, then mend antennas on the guides
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [file join $reports congestion_route.rpt]
repair_antennas $antenna_diode -ratio_margin 20
check_antennas -report_file [file join $reports antenna_global.rpt]
estimate_parasitics -global_routing
report_corner_slack [file join $reports global_route_slack.rpt]

# Repair what the routes cost, and route the touched nets again
if {[worst_slack_of max] < 0 || [worst_slack_of min] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  if {[info exists repeater_slew]} {
    size_repeaters $repeater_cells $repeater_slew $repeater_slack
  }
  # Repair hold here only where it misses. A setup miss alone brought in
  # 415 buffers on paths that met hold in release 1.2.
  if {[worst_slack_of min] < 0} {
    repair_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
  }
  join_regions
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_slack [file join $reports global_route_slack_repaired.rpt]
}
report_tns
report_wns
report_cell_use [file join $reports cells_global_route.rpt]
write_stage 7_global_route
