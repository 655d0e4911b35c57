# Bank read paths of a top, flat

source [file join [file dirname [info script]] flat_design.tcl]
set report_file [input READ_PATH_REPORT]

# Paths from each bank's data pins to its read register, setup at the slow corner and
# hold at the fast one, where the corners are loaded
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $macros] == 0} {
  fail_run "no frame bank in the design"
}
set channel [open $report_file w]
set failures 0
foreach {corner delay check} {slow max setup fast min hold} {
  if {$corner ni $corners} {
    continue
  }
  set worst {}
  foreach macro $macros {
    set name [get_full_name $macro]
    set path_ends [find_timing_paths -path_delay $delay -scenes $corner -through [get_pins $name/A_DOUT*] \
      -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      fail_run "no $check path from $name at $corner"
    }
    set path_end [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set end [get_full_name [[$path_end pin] instance]]
    puts $channel [format "%-5s %-5s %9.3f  %s -> %s" $corner $check $slack $name $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name $end]
    }
  }
  set verdict [expr {[lindex $worst 0] >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  bank read %s at %s: worst slack %.3f ns, %s to %s" $verdict $check $corner {*}$worst]
}
close $channel
exit [expr {$failures > 0}]
