# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set report_file [input FLAT_REPORT]

# Setup at the slow and typical corners, hold at every corner
set checks {}
foreach corner $corners {
  if {$corner in {slow typ}} {
    lappend checks $corner max setup
  }
  lappend checks $corner min hold
}

# Bounds to a pin without a clock, such as a reset's set_max_delay, count as "unclocked"
proc clock_of {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

set channel [open $report_file w]
puts $channel [format "%-6s %-5s %-5s %-5s %-13s %9s %10s  %s" result mode corner check clock "wns (ns)" "tns (ns)" endpoint]
set failures 0
foreach {corner delay check} $checks {
  note "$check at $corner"

  # Worst path and failing total of each clock over every endpoint
  set worst [dict create]
  set total [dict create]
  set path_ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    fail_run "no $check paths in $mode at $corner"
  }
  foreach path_end $path_ends {
    set clock [clock_of $path_end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $clock]} {
      dict set worst $clock [list $slack [get_full_name [[$path_end vertex] pin]]]
      dict set total $clock 0.0
    } elseif {$slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack [get_full_name [[$path_end vertex] pin]]]
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  note "$check at $corner: [llength $path_ends] endpoints"

  foreach clock [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock] slack pin
    set failed [expr {$slack < 0}]
    incr failures $failed
    set line [format "%-6s %-5s %-5s %-5s %-13s %9.3f %10.3f  %s" \
      [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $check $clock $slack [dict get $total $clock] $pin]
    puts $line
    puts $channel $line
  }
}

# Worst paths for the record
foreach {corner delay check} $checks {
  with_output_to_variable paths {report_checks -path_delay $delay -scenes $corner -group_path_count 2 \
    -digits 3 -fields {slew cap fanout}}
  puts $channel "\n$check paths at $corner\n$paths"
}
close $channel

puts "wrote $report_file"
if {$failures > 0} {
  puts "FAIL  flat timing: $failures clock checks with negative slack in $mode"
  exit 1
}
puts "PASS  flat timing in $mode"
