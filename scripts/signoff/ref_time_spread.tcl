# Reference time spread across the partitions, flat

source [file join [file dirname [info script]] flat_design.tcl]
set report_file [input SPREAD_REPORT]
set limit [input SPREAD_LIMIT_NS]
if {[llength $corners] != 1} {
  fail_run "give one corner a session, since arrivals are taken as the worst over every corner loaded"
}
set corner [lindex $corners 0]

# Take the worst arrival of one edge at a pin
proc arrival {pin edge min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
  if {$path eq "NULL" || $path eq ""} {
    fail_run "no $min_max $edge arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Find the launch register and the first registers of each bit in each partition
set carriers {0 1 2 3}
set bits 16
set rows {}
for {set bit 0} {$bit < $bits} {incr bit} {
  foreach carrier $carriers {
    set pin [get_pins -quiet "u_carrier$carrier/ref_time_gray\[$bit\]"]
    if {$pin eq ""} {
      fail_run "no pin u_carrier$carrier/ref_time_gray\[$bit\]"
    }
    set launch [get_fanin -to $pin -startpoints_only -flat]
    set launch [lsearch -all -inline [lmap item $launch {get_full_name $item}] u_ref_timer/ref_time_gray*/CLK]
    if {[llength $launch] != 1} {
      fail_run "u_carrier$carrier/ref_time_gray\[$bit\] has [llength $launch] launch registers in u_ref_timer"
    }
    set clock_pin [get_pins [lindex $launch 0]]
    set clock_late [arrival $clock_pin rise max]
    set clock_early [arrival $clock_pin rise min]

    # Keep the register data pins, not the antenna diode at the partition pin
    set ends {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[string match */D [get_full_name $end]]} {
        lappend ends $end
      }
    }
    set kinds [lmap end $ends {expr {[string match *g_time_sync* [get_full_name $end]] ? "sync" : "ref"}}]
    if {[lsort $kinds] ne {ref sync}} {
      fail_run "u_carrier$carrier/ref_time_gray\[$bit\] reaches [llength $ends] registers, not one synchronizer and one clk_ref register"
    }
    foreach end $ends kind $kinds {
      foreach edge {rise fall} {
        set late [arrival $end $edge max]
        set early [arrival $end $edge min]
        lappend rows [list $bit $carrier $kind $edge $early $late [expr {$early - $clock_early}] \
          [expr {$late - $clock_late}] [get_full_name $end]]
      }
    }
  }
}
note "[llength $rows] arrivals at register data pins behind [expr {$bits * [llength $carriers]}] partition pins"

# Measure the spread across the partitions per bit, register kind and edge, since every copy of
# a bit switches the same way: the latest late arrival less the earliest early arrival (window),
# the late arrivals alone, and the late delays from the launch clock pin alone
set channel [open $report_file w]
puts $channel "Arrivals at $corner from the clk_ref edge at the port, and from the launch register's clock pin (ns)"
puts $channel [format "%-4s %-7s %-5s %-5s %8s %8s %8s %8s  %s" bit carrier kind edge early late "early ck" "late ck" \
  register]
foreach row $rows {
  puts $channel [format "%-4d %-7d %-5s %-5s %8.3f %8.3f %8.3f %8.3f  %s" {*}$row]
}
puts $channel ""
puts $channel [format "%-4s %-5s %8s %8s %8s" bit kind window late "late ck"]
set worst {}
foreach kind {sync ref} {
  set kind_worst {0 0 0}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set spreads {0 0 0}
    foreach edge {rise fall} {
      set selected [lsearch -all -inline -index 3 \
        [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $rows $bit] $kind] $edge]
      set early [lmap row $selected {lindex $row 4}]
      set late [lmap row $selected {lindex $row 5}]
      set path_late [lmap row $selected {lindex $row 7}]
      set edge_spreads [list \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathfunc::max {*}$path_late] - [tcl::mathfunc::min {*}$path_late]}]]
      set spreads [lmap a $spreads b $edge_spreads {expr {max($a, $b)}}]
    }
    puts $channel [format "%-4d %-5s %8.3f %8.3f %8.3f" $bit $kind {*}$spreads]
    set kind_worst [lmap a $kind_worst b $spreads {expr {max($a, $b)}}]
    if {$kind eq "sync" && ($worst eq "" || [lindex $spreads 0] > [lindex $worst 0])} {
      set worst [list {*}[lrange $spreads 0 1] $bit]
    }
  }
  puts $channel [format "%-4s %-5s %8.3f %8.3f %8.3f" worst $kind {*}$kind_worst]
  note [format "%s registers at %s: worst bit %.3f ns early to late, %.3f ns late, %.3f ns from the launch clock pin" \
    $kind $corner {*}$kind_worst]
}
close $channel
puts "wrote $report_file"

# Judge the synchronizers, whose sampling makes the tag
lassign $worst window late_spread bit
set verdict [expr {$window <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  reference time spread at %s: %.3f ns early to late across the partitions at bit %d (late alone %.3f ns), limit %.3f ns" \
  $verdict $corner $window $bit $late_spread $limit]
exit [expr {$verdict ne "PASS"}]
