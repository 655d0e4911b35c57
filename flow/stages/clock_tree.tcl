# Clock tree stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]

# Load the placement with the slow and fast corners
load_stage_corners 5_detail_place {slow fast}
read_constraints
set_dont_use $dont_use_cells
set_routing_adjustments

# Take the SRAM clock pins off their nets, or the builder gives the SRAMs a
# macro tree of their own that arrives well before the registers
set sram_pins {}
foreach {iterm net} [sram_clock_pins] {
  lappend sram_pins $iterm [lindex [clock_net_root $net] 0]
  $iterm disconnect
}
flow_log "took [expr {[llength $sram_pins] / 2}] SRAM clock pins off the tree"

# Build the trees and hang the SRAMs on them
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
hang_sram_clocks $sram_pins $clock_fanout_limit
report_cts -out_file [file join $reports cts.rpt]

# Time the ports from the built trees, and bring the family to one target
read_built_constraints
balance_clock_family $clock_family_roots $clock_balance_buffer $clock_balance_tolerance
if {[llength [info procs balance_test_clocks]] > 0} {
  balance_test_clocks
}
read_built_constraints
read_repair_targets
estimate_parasitics -placement
report_clock_trees [file join $reports clock_tree.rpt]
report_corner_slack [file join $reports clock_tree_slack_before.rpt]

# Repair setup, then hold at both corners
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin 0.1
if {[info exists repeater_slew]} {
  size_repeaters $repeater_cells $repeater_slew $repeater_slack
}
lassign [report_cell_use [file join $reports cells_before_hold.rpt]] cells_before area_before
repair_hold $hold_margin -max_buffer_percent [expr {100 * $hold_area_limit}]
lassign [report_cell_use [file join $reports cells_after_hold.rpt]] cells_after area_after
set hold_line [format "hold repair: %d cells, %.0f um2, %.2f%% of cell area" \
  [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}] \
  [expr {100.0 * ($area_after - $area_before) / $area_after}]]
flow_log $hold_line
set channel [open [file join $reports hold_cells.rpt] w]
puts $channel $hold_line
close $channel

# Legalize, buffers with the region of their loads, and report
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corner_slack [file join $reports clock_tree_slack.rpt]
report_tns
report_wns
write_stage 6_clock_tree
