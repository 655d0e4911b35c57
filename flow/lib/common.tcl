# Layout helpers

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

proc flow_log {message} {
  puts "\[flow\] $message"
  flush stdout
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Read technology, cells, macros and the level's views
proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  set sdc [flow_env SDC_FILE none]
  if {$sdc eq "none" || ![file exists $sdc]} {
    flow_log "no SDC, so placement is not timing-driven and no slack is reported"
    return 0
  }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  return 1
}

proc load_stage {stage} {
  read_libraries
  read_db [file join [flow_env RESULTS_DIR] $stage.odb]
}

# Write the database and a DEF, since other tools take only the DEF
proc write_stage {stage} {
  set results [flow_env RESULTS_DIR]
  write_db [file join $results $stage.odb]
  write_def [file join $results $stage.def]
  flow_log "wrote $stage.odb and $stage.def"
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_um {dbu_value} {
  return [expr {double($dbu_value) / [dbu]}]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Place a macro with its lower-left corner at x y, whatever the orientation
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  set box [$inst getBBox]
  set dx [expr {[to_dbu $x] - [$box xMin]}]
  set dy [expr {[to_dbu $y] - [$box yMin]}]
  $inst setLocation [expr {[to_dbu $x] + $dx}] [expr {[to_dbu $y] + $dy}]
  $inst setPlacementStatus FIRM
  flow_log [format "placed %s (%s) at %.2f %.2f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Spread pins evenly over a window of one edge, on the layer's tracks
proc place_pin_row {pins edge layer from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  lassign [die_box] die_llx die_lly die_urx die_ury
  set pitch [track_pitch $layer]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "edge $edge window $from to $to is too short for $count pins"
  }
  set index 0
  foreach pin $pins {
    set along [snap_down [expr {$from + ($index + 0.5) * $step}] $pitch]
    switch $edge {
      north { set location [list $along $die_ury] }
      south { set location [list $along $die_lly] }
      west  { set location [list $die_llx $along] }
      east  { set location [list $die_urx $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc track_pitch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  return [to_um $pitch]
}

# Port names of a bus, in bit order, or the name of a scalar port
proc bus_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
      lappend bits [list $bit $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc ports {args} {
  set names {}
  foreach name $args {
    set names [concat $names [bus_bits $name]]
  }
  return $names
}

# Remove the rows that lie wholly inside a box, in microns
proc remove_rows_within {llx lly urx ury} {
  set removed 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [to_dbu $llx] && [$box xMax] <= [to_dbu $urx]
        && [$box yMin] >= [to_dbu $lly] && [$box yMax] <= [to_dbu $ury]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

proc master_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Share of each layer held back from global routing
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Worst setup and hold slack of each clock, to the log and a report
proc report_clock_slack {file} {
  set channel [open $file w]
  foreach delay {max min} check {setup hold} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100 -sort_by_slack] {
      set clock [$path_end target_clk]
      set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [get_full_name [[$path_end vertex] pin]]]
      }
    }
    foreach name [lsort [dict keys $worst]] {
      lassign [dict get $worst $name] slack pin
      set line [format "%-14s %-5s %8.3f ns  at %s" $name $check $slack $pin]
      flow_log $line
      puts $channel $line
    }
  }
  close $channel
  report_tns
  report_wns
}
