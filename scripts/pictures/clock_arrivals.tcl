# Clock arrivals of the flat design

set signoff_dir [file join [file dirname [file normalize [info script]]] .. signoff]
source [file join $signoff_dir flat_design.tcl]
source [file join $signoff_dir clock_paths.tcl]
set arrival_file [input ARRIVAL_FILE]
set corner slow
if {$corner ni $corners} {
  fail_run "the arrival map needs the slow corner"
}

# Write the late arrival of each reference-family clock at every flop and SRAM clock pin
note "late arrivals at $corner in $mode mode"
set channel [open $arrival_file w]
puts $channel "# pin clock late_arrival_ns, $corner corner, $mode mode"
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  set found [pin_latencies $pin $corner]
  foreach clock $reference_family {
    if {![dict exists $found $clock]} {
      continue
    }
    puts $channel [format "%s %s %.4f" [get_full_name $pin] $clock [lindex [dict get $found $clock] 1]]
    dict incr counts $clock
  }
}
close $channel

foreach clock $reference_family {
  if {![dict exists $counts $clock]} {
    fail_run "no clock pin of $clock"
  }
  note "$clock: [dict get $counts $clock] clock pins"
}
note "wrote $arrival_file"
