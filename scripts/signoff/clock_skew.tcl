# Clock skew and insertion delay of the flat design

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
set report_file [input SKEW_REPORT]
set skew_limit 0.7
set insertion_limit 5.1
set corner slow

# Shift mode has one domain, the test clock, which every register takes
if {$mode eq "shift"} {
  set reference_family {scan_clk}
  set other_domains {}
  set ratio_pairs {}
} else {
  set other_domains [lsort [lmap c [get_clocks rx*_clk] {get_name $c}]]
  set ratio_pairs {clk_ref clk_div2 clk_div2 clk_ref clk_ref clk_div4 clk_div4 clk_ref}
}
if {$corner ni $corners} {
  fail_run "the skew check needs the slow corner"
}

set channel [open $report_file w]
set failures 0
proc result {passed line} {
  set text [format "%-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $line]
  puts $text
  puts $::channel $text
  if {!$passed} {
    incr ::failures
  }
}

# Insertion delay: late arrival at every flop and SRAM clock pin of the reference family
note "insertion delay at $corner"
set worst [dict create]
set sinks 0
foreach pin [all_registers -clock_pins] {
  set found [pin_latencies $pin $corner]
  foreach clock $reference_family {
    if {![dict exists $found $clock]} {
      continue
    }
    incr sinks
    set late [lindex [dict get $found $clock] 1]
    if {![dict exists $worst $clock] || $late > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $late [get_full_name $pin]]
    }
  }
}
if {$sinks == 0} {
  fail_run "no register or SRAM clock pin on $reference_family"
}
foreach clock $reference_family {
  if {![dict exists $worst $clock]} {
    fail_run "no sink of $clock"
  }
  lassign [dict get $worst $clock] late pin
  result [expr {$late <= $insertion_limit}] [format "insertion delay %-8s %6.3f ns late-derated at %s (limit %.1f ns)" \
    $clock $late $pin $insertion_limit]
}
note "$sinks clock pins of the reference family"

# Skew within each domain, at the worst path of every register endpoint, on derated arrivals.
# The scan inputs carry data only while shifting, and the clock-generation registers are
# clocked at the clk_ref pin ahead of the trees by design, so neither counts here.
set clock_generation {u_clock_gen/stop* u_clock_gen/div2_q* u_clock_gen/div4_q*}
proc clock_generation_group {group} {
  foreach pattern $::clock_generation {
    if {[string match $pattern $group]} {
      return 1
    }
  }
  return 0
}
proc gate_ends {from to delay} {
  if {[dict exists $::gate_ends_left_out "$from $to $delay"]} {
    return [dict get $::gate_ends_left_out "$from $to $delay"]
  }
  return 0
}
foreach clock [concat $reference_family $other_domains] {
  foreach delay {max min} check {setup hold} {
    set ends {}
    set left_out 0
    foreach end [crossing_ends $clock $clock $delay $corner] {
      if {[clock_generation_group [lindex $end 0]] || [clock_generation_group [lindex $end 1]]} {
        incr left_out
        continue
      }
      lappend ends $end
    }
    if {[llength $ends] == 0} {
      result 0 "skew within $clock ($check): no register paths found"
      continue
    }
    lassign [lindex [lsort -real -decreasing -index 3 $ends] 0] launch_group capture_group slack skew difference
    result [expr {$skew <= $skew_limit}] [format "skew within %-8s %-5s %6.3f ns over %d endpoints, worst %s to %s (limit %.1f ns, %d clock-generation endpoints and %d clock-gate enables left out)" \
      $clock $check $skew [llength $ends] $launch_group $capture_group $skew_limit $left_out [gate_ends $clock $clock $delay]]
  }
}

# Skew between clk_ref and each divided clock at the ratio-path registers, both ways
foreach {from to} $ratio_pairs {
  foreach delay {max min} check {setup hold} {
    set ends [crossing_ends $from $to $delay $corner]
    if {[llength $ends] == 0} {
      result 0 "skew $from to $to ($check): no ratio paths found"
      continue
    }
    set worst_end [lindex [lsort -real -decreasing -index 3 $ends] 0]
    lassign $worst_end launch_group capture_group slack skew difference
    result [expr {$skew <= $skew_limit}] [format "skew %-8s to %-8s %-5s %6.3f ns over %d endpoints, worst %s to %s (limit %.1f ns, %d clock-gate enables left out)" \
      $from $to $check $skew [llength $ends] $launch_group $capture_group $skew_limit [gate_ends $from $to $delay]]
  }
}
close $channel

puts "wrote $report_file"
if {$failures > 0} {
  puts "FAIL  clock skew and insertion delay: $failures over their limits"
  exit 1
}
puts "PASS  clock skew and insertion delay"
