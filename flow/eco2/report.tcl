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

# Worst slack to the changed registers and through every touched net, at each corner
set lines {}
set ends [list {u_align_ctrl/clear_seen$_DFF_PN0_/D} {u_align_ctrl/recovered$_DFFE_PN0P_/D} \
  {u_cfg_port/reply_data[0]$_DFF_P_/D}]
set targets {}
foreach pin $ends {
  lappend targets to $pin
}
set channel [open [flow_env ECO_NETS] r]
foreach name [split [string trim [read $channel]] "\n"] {
  if {![string match spare_*_low_* $name] && [[block] findNet $name] ne "NULL"} {
    lappend targets through $name
  }
}
close $channel
foreach {kind name} $targets {
  set line [format "%-7s %-44s" $kind $name]
  foreach {delay scene} [list max slow min slow max fast min fast] {
    if {$kind eq "to"} {
      set found [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $name] -sort_by_slack]
    } else {
      set found [find_timing_paths -path_delay $delay -scenes $scene -through [get_nets $name] -sort_by_slack]
    }
    if {[llength $found] == 0} {
      append line "       -"
    } else {
      append line [format " %7.3f" [sta::time_sta_ui [[lindex $found 0] slack]]]
    }
  }
  lappend lines $line
}
set channel [open [file join $reports eco_paths_${mode}.rpt] w]
puts $channel "# worst slack in ns: setup slow, hold slow, setup fast, hold fast"
puts $channel [join $lines "\n"]
close $channel
flow_log "wrote eco_paths_${mode}.rpt"
