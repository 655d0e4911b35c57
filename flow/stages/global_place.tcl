# Global placement

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Load the scan netlist
load_stage 2_scan_swap
set timed [read_constraints]
set_dont_use $dont_use_cells
set_routing_adjustments

# Spread cells, with timing where constraints exist
set options [list -density $place_density -routability_driven]
if {$timed} {
  lappend options -timing_driven
}
if {[info exists place_keep_resize]} {
  lappend options -keep_resize_below_overflow $place_keep_resize
}
global_placement {*}$options
write_stage 3_global_place
