# Spare cells

# Row segments of the core, as {llx lly urx ury row} in um: the long ones, or
# those shorter than spare_min_row_length. Short segments, such as the rows
# between the top's bank columns, hold no cluster, since a cluster there
# spreads along the channel at legalization.
proc row_boxes {length} {
  set boxes {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set short [expr {[to_um [expr {[$box xMax] - [$box xMin]}]] < $::spare_min_row_length}]
    if {$short != ($length eq "short")} {
      continue
    }
    lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]] $row]
  }
  return $boxes
}

# Points along every row, step um apart, standing for the standard-cell area
proc row_samples {boxes step} {
  set points {}
  foreach box $boxes {
    lassign $box llx lly urx ury
    set y [expr {($lly + $ury) / 2.0}]
    for {set x [expr {$llx + $step / 2.0}]} {$x < $urx} {set x [expr {$x + $step}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc nearest_distance {x y centres} {
  set best 1e30
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Cluster centres: one on each lattice point that has long rows within its
# own lattice cell, moved to the nearest row point, then one more at each row
# point that is still out of reach, and one at the long row point nearest to
# each short row point still out of reach
proc spare_centres {boxes short_boxes pitch_x pitch_y reach step} {
  lassign [core_box] core_llx core_lly core_urx core_ury
  set samples [row_samples $boxes $step]
  set centres {}
  for {set ly [expr {$core_lly + $pitch_y / 2.0}]} {$ly < $core_ury} {set ly [expr {$ly + $pitch_y}]} {
    for {set lx [expr {$core_llx + $pitch_x / 2.0}]} {$lx < $core_urx} {set lx [expr {$lx + $pitch_x}]} {
      set best {}
      set best_distance 1e30
      foreach point $samples {
        lassign $point x y
        if {abs($x - $lx) > $pitch_x / 2.0 || abs($y - $ly) > $pitch_y / 2.0} {
          continue
        }
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        lappend centres $best
      }
    }
  }
  set lattice [llength $centres]

  # Fill the gaps, each new cluster half a reach along its row from the gap
  foreach point [lsort -real -index 0 [lsort -real -index 1 $samples]] {
    lassign $point x y
    if {[nearest_distance $x $y $centres] <= $reach} {
      continue
    }
    set shifted [list [expr {$x + $reach / 2.0}] $y]
    if {[row_at {*}$shifted $boxes] eq {}} {
      set shifted $point
    }
    lappend centres $shifted
  }
  set filled [llength $centres]

  # Reach the short rows from the long ones
  foreach point [lsort -real -index 0 [lsort -real -index 1 [row_samples $short_boxes $step]]] {
    lassign $point x y
    if {[nearest_distance $x $y $centres] <= $reach} {
      continue
    }
    set best {}
    set best_distance 1e30
    foreach sample $samples {
      lassign $sample sample_x sample_y
      set distance [expr {abs($x - $sample_x) + abs($y - $sample_y)}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    lappend centres $best
  }
  flow_log [format "spare clusters: %d on the lattice, %d more to close gaps, %d for the short rows" \
    $lattice [expr {$filled - $lattice}] [expr {[llength $centres] - $filled}]]
  return $centres
}

proc row_at {x y boxes} {
  foreach box $boxes {
    lassign $box llx lly urx ury row
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      return $box
    }
  }
  return {}
}

# Region whose box holds a point, or NULL. The placer keeps every cell out of
# a region that it does not belong to, so a spare joins the region it stands in.
proc region_at {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[to_dbu $x] >= [$box xMin] && [to_dbu $x] < [$box xMax]
          && [to_dbu $y] >= [$box yMin] && [to_dbu $y] < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Input pins of a master that a spare ties off, the clock pin aside
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] ne $::spare_clock_pin} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Net that clocks the spare flops, found from its driver or port
proc spare_clock_net {} {
  lassign $::spare_clock kind name pin
  if {$kind eq "port"} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name for the spare flops' clock"
    }
    return [$bterm getNet]
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the spare flops' clock"
  }
  return [[$inst findITerm $pin] getNet]
}

# One cluster at x y: the cells side by side on two rows from x, inputs on
# tie cells of up to spare_tie_fanout loads each, the flops on the clock net.
# Placement legalizes them later.
proc add_spare_cluster {index x y boxes clock_net} {
  set db [ord::get_db]
  set prefix [format "spare_%03d" $index]
  set box [row_at $x $y $boxes]
  lassign $box llx lly urx ury row
  set other [row_at $x [expr {$ury + 0.5 * $::row_height}] $boxes]
  if {$other eq {}} {
    set other [row_at $x [expr {$lly - 0.5 * $::row_height}] $boxes]
  }
  set rows [list $box]
  if {$other ne {}} {
    lappend rows $other
  }
  # Centre the cells on the point, half of them on each row
  set width 0.0
  foreach {master_name count} $::spare_kinds {
    set width [expr {$width + $count * [to_um [[$db findMaster $master_name] getWidth]]}]
  }
  set start [expr {$x - $width / (2.0 * [llength $rows])}]
  set cursor [dict create]
  foreach r $rows {
    set row_start [expr {min(max($start, [lindex $r 0]), [lindex $r 2] - $width)}]
    dict set cursor [lindex $r 1] [snap_down $row_start $::site_width]
  }

  # Make the cells
  set inputs {}
  set kept {}
  set region [region_at $x $y]
  set members {}
  set side 0
  foreach {master_name count} $::spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for the spare cells"
    }
    if {[$master isSequential] && $y < $::spare_flop_min_y} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set short [string range $master_name [string length "sg13g2_"] end]
      set inst [odb::dbInst_create [block] $master ${prefix}_${short}_$k]
      lappend members $inst
      set r [lindex $rows [expr {$side % [llength $rows]}]]
      incr side
      set row_y [lindex $r 1]
      set row_x [dict get $cursor $row_y]
      $inst setOrient [[lindex $r 4] getOrient]
      $inst setLocation [to_dbu [expr {max($row_x, [lindex $r 0])}]] [to_dbu $row_y]
      $inst setPlacementStatus PLACED
      dict set cursor $row_y [expr {$row_x + [to_um [$master getWidth]]}]
      foreach pin [spare_inputs $master] {
        lappend inputs [$inst findITerm $pin]
      }
      set clock [$inst findITerm $::spare_clock_pin]
      if {$clock ne "NULL"} {
        $clock connect $clock_net
      } else {
        lappend kept $inst
      }
    }
  }

  # Tie the inputs off
  set low [$db findMaster $::spare_tie_low]
  set tie_count 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create [block] $low ${prefix}_tielo_$tie_count]
    lappend members $tie
    set net [odb::dbNet_create [block] ${prefix}_low_$tie_count]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set r [lindex $rows [expr {$side % [llength $rows]}]]
    incr side
    set row_y [lindex $r 1]
    set row_x [dict get $cursor $row_y]
    $tie setOrient [[lindex $r 4] getOrient]
    $tie setLocation [to_dbu $row_x] [to_dbu $row_y]
    $tie setPlacementStatus PLACED
    dict set cursor $row_y [expr {$row_x + [to_um [$low getWidth]]}]
    lappend kept $tie
    $net setDoNotTouch 1
    incr tie_count
  }

  # Keep the logic and ties from repair, now that they are connected. The
  # flops stay free, since the clock tree builder moves their clock pins.
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  # Add a free tie-high cell for changes of a constant. A tie-low net of the
  # cluster serves for the other value.
  foreach master_name [list $::spare_tie_high] {
    set master [$db findMaster $master_name]
    set short [string range $master_name [string length "sg13g2_"] end]
    set tie [odb::dbInst_create [block] $master ${prefix}_${short}_free]
    lappend members $tie
    set r [lindex $rows [expr {$side % [llength $rows]}]]
    incr side
    set row_y [lindex $r 1]
    set row_x [dict get $cursor $row_y]
    $tie setOrient [[lindex $r 4] getOrient]
    $tie setLocation [to_dbu $row_x] [to_dbu $row_y]
    $tie setPlacementStatus PLACED
    dict set cursor $row_y [expr {$row_x + [to_um [$master getWidth]]}]
    $tie setDoNotTouch 1
  }

  if {$region ne "NULL"} {
    foreach inst $members {
      $region addInst $inst
    }
  }
}

# Spread clusters of spare cells over the standard-cell area, so that every
# row lies within spare_reach um of each kind. The points keep a margin for
# the spread of the cells about their point and for legalization.
proc insert_spares {} {
  set boxes [row_boxes long]
  set centres [spare_centres $boxes [row_boxes short] $::spare_pitch_x $::spare_pitch_y \
    [expr {$::spare_reach - $::spare_place_margin}] $::spare_sample_step]
  set clock_net [spare_clock_net]
  set index 0
  foreach centre $centres {
    add_spare_cluster $index {*}$centre $boxes $clock_net
    incr index
  }

  # Report the count and area
  set area 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      incr cells
    }
  }
  flow_log [format "spare cells: %d clusters, %d cells, %.0f um2, flops on %s" \
    $index $cells $area [$clock_net getName]]
}
