# ECO stage and final database

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]
set results [flow_env RESULTS_DIR]

# Load the routed database and time it on extracted wires. A level that times
# more modes here names the functional one first.
load_stage_corners 8_detail_route {slow fast}
if {[info exists eco_modes]} {
  set_mode [lindex $eco_modes 0]
}
read_built_constraints
set_dont_use $dont_use_cells
set_routing_adjustments
extract_routed

# Mend the last violations
source $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl

# Mend the slew that the last reroutes left, then function mode's timing again
# where the level's ECO gives a round for it
if {[info exists final_slew_margin]} {
  mend_routed_slew $final_slew_margin $repeater_cells
  if {[info commands mend_function_mode] ne ""} {
    mend_function_mode
  }
}

write_stage 9_eco

# Write the final database, DEF and netlist
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]
flow_log "wrote final.odb, final.def and final.v"

# Report the final figures
extract_routed
report_corner_slack [file join $reports final_slack.rpt]
if {[info exists final_setup_ends]} {
  report_setup_ends [file join $reports final_setup_ends.rpt] $final_setup_ends
}
report_clock_trees [file join $reports final_clock_tree.rpt]
report_cell_use [file join $reports final_cells.rpt]
report_design_area
detailed_route -check_only -output_drc [file join $reports final_drc.rpt]
check_antennas -report_file [file join $reports final_antenna.rpt]
