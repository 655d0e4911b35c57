# Scan input paths of a top, flat

source [file join [file dirname [info script]] flat_design.tcl]
set report_file [input SCAN_INPUT_REPORT]

# Worst setup and hold from each partition's scan inputs, at each corner loaded. Function mode
# cuts their hold.
set ports [get_ports -quiet {scan_in[*]}]
if {[llength $ports] == 0} {
  fail_run "no scan_in ports"
}
set checks {}
foreach corner $corners {
  lappend checks $corner max setup
  if {$mode eq "shift"} {
    lappend checks $corner min hold
  }
}

set channel [open $report_file w]
puts $channel [format "%-6s %-5s %-5s %-12s %9s  %s" mode corner check port "slack" endpoint]
set failures 0
foreach {corner delay check} $checks {
  set timed 0
  foreach port $ports {
    set name [get_full_name $port]
    set path_ends [find_timing_paths -from $port -path_delay $delay -scenes $corner -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set end [get_full_name [$path_end pin]]
    if {![string match u_carrier* $end]} {
      continue
    }
    incr timed
    if {$slack < 0} {
      incr failures
    }
    puts $channel [format "%-6s %-5s %-5s %-12s %9.3f  %s" $mode $corner $check $name $slack $end]
  }
  note "$check at $corner: $timed scan inputs into a partition"
  if {$timed == 0} {
    fail_run "no $check path from a scan input into a partition at $corner in $mode"
  }
}
close $channel
puts "wrote $report_file"
if {$failures > 0} {
  puts "FAIL  scan inputs in $mode: $failures paths with negative slack"
  exit 1
}
puts "PASS  scan inputs in $mode"
