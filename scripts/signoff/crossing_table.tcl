# Table of the ratio crossings

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
set table_file [input CROSSING_TABLE]
if {"slow" ni $corners} {
  fail_run "the crossing table needs the slow corner"
}

# Collect setup at the slow corner and hold at every corner, by capturing register group
set rows [dict create]
foreach from $reference_family {
  foreach to $reference_family {
    if {$from eq $to} {
      continue
    }
    set checks [list max slow]
    foreach corner $corners {
      lappend checks min $corner
    }
    foreach {delay corner} $checks {
      note "$from to $to, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner"
      foreach end [crossing_ends $from $to $delay $corner 1] {
        lassign $end launch_group capture_group slack skew difference
        set key [list $from $to $capture_group]
        set field [expr {$delay eq "max" ? "setup" : "hold"}]
        if {![dict exists $rows $key]} {
          dict set rows $key [dict create setup {} hold {} count 0 low {} high {} launch {}]
        }
        set row [dict get $rows $key]
        if {$launch_group ni [dict get $row launch]} {
          dict lappend row launch $launch_group
        }
        if {[dict get $row $field] eq "" || $slack < [dict get $row $field]} {
          dict set row $field $slack
        }
        if {$delay eq "max"} {
          dict incr row count
          if {[dict get $row low] eq "" || $difference < [dict get $row low]} {
            dict set row low $difference
          }
          if {[dict get $row high] eq "" || $difference > [dict get $row high]} {
            dict set row high $difference
          }
        }
        dict set rows $key $row
      }
    }
  }
}
# Every ordered pair of the family carries paths in this design
set missing {}
foreach from $reference_family {
  foreach to $reference_family {
    if {$from ne $to && [llength [dict filter $rows key [list $from $to *]]] == 0} {
      lappend missing "$from to $to"
    }
  }
}
if {[llength $missing] > 0} {
  fail_run "no timed paths from [join $missing {, nor from }]"
}

proc cell {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format %.3f $value]
}

proc launch_names {groups} {
  set names [lmap group [lrange [lsort $groups] 0 2] {string cat "``" $group "``"}]
  if {[llength $groups] > 3} {
    lappend names "and [expr {[llength $groups] - 3}] more"
  }
  return [join $names ", "]
}

# Write the table, one row for each capturing register group
set channel [open $table_file w]
puts $channel "Ratio crossings"
puts $channel "==============="
puts $channel ""
puts $channel "Every path between clk_ref, clk_div2 and clk_div4 in the flat design (both levels, mode $mode),"
puts $channel "grouped by the registers that capture them. Setup slack is at the slow corner and hold"
puts $channel "slack is the worst of the corners [join $corners {, }]. The clock-arrival difference is the"
puts $channel "capture clock's arrival minus the launch clock's at the register pins of the setup paths,"
puts $channel "derated as the check takes them and after common-path removal. Scan inputs are left out."
puts $channel "A clock gate's enable is listed as the gate's group (a name that ends in ``_gate/u_cell``). A"
puts $channel "gate's clock pin leads its registers by the gate and its own tree, so its arrival difference"
puts $channel "is larger by design and is not held to the skew limit, which applies at registers."
puts $channel "The table is written by scripts/signoff/crossing_table.tcl (make crossing-table)."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
foreach heading {"Launch clock" "Capture clock" "Capture registers" "Launch registers" "Endpoints" \
    "Worst setup slack (ns)" "Worst hold slack (ns)" "Clock-arrival difference (ns)"} {
  puts $channel [expr {$heading eq "Launch clock" ? "   * - $heading" : "     - $heading"}]
}
set negative 0
foreach key [lsort [dict keys $rows]] {
  lassign $key from to capture_group
  set row [dict get $rows $key]
  foreach field {setup hold} {
    if {[dict get $row $field] ne "" && [dict get $row $field] < 0} {
      incr negative
    }
  }
  set range [expr {[dict get $row low] eq "" ? "none" \
    : "[cell [dict get $row low]] to [cell [dict get $row high]]"}]
  puts $channel "   * - $from"
  foreach value [list $to "``$capture_group``" [launch_names [dict get $row launch]] [dict get $row count] \
      [cell [dict get $row setup]] [cell [dict get $row hold]] $range] {
    puts $channel "     - $value"
  }
  puts [format "%-8s %-8s %-48s %5d  setup %8s  hold %8s  arrival %s" $from $to \
    $capture_group [dict get $row count] [cell [dict get $row setup]] [cell [dict get $row hold]] $range]
}
close $channel
puts "PASS  crossing table: wrote $table_file, [dict size $rows] capturing register groups, $negative negative slacks"
