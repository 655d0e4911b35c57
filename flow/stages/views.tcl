# Hand-off views

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set views [flow_env VIEWS_DIR]
set view [flow_env VIEW]
file mkdir $views

# Name the files by the level, which a derivative keeps apart from its design module
set level [flow_env LEVEL]

# Edge of the die that a pin shape lies on
proc pin_edge {box} {
  lassign [die_box] llx lly urx ury
  lassign $box x0 y0 x1 y1
  set distances [list [expr {$y0 - $lly}] south [expr {$ury - $y1}] north \
    [expr {$x0 - $llx}] west [expr {$urx - $x1}] east]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

if {$view eq "abstract"} {
  # Write the outline, pins, blockages and supply pins
  read_corner_libraries slow
  read_db [file join [flow_env RESULTS_DIR] final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]

  # Sort signal pins by edge, then by position along it: west to east on the
  # north and south edges, south to north on the east and west edges
  set signals {}
  set supplies {}
  foreach bterm [[block] getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [box_um $box]
        if {$type in {POWER GROUND}} {
          lappend supplies [list [$bterm getName] [string tolower $type] $layer {*}$shape]
          continue
        }
        set edge [pin_edge $shape]
        lassign $shape x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set along [expr {$edge in {north south} ? $x : $y}]
        lappend signals [list [lsearch {north east south west} $edge] $along $edge [$bterm getName] \
          [string tolower [$bterm getIoType]] [string tolower $type] $layer $x $y]
      }
    }
  }
  set channel [open [file join $views $level.pins] w]
  puts $channel [format "%-20s %-7s %-6s %-6s %5s %-9s %10s %10s" \
    pin dir use edge index layer x_um y_um]
  set index 0
  set last_edge ""
  foreach pin [lsort -integer -index 0 [lsort -real -index 1 $signals]] {
    lassign $pin order along edge name direction type layer x y
    if {$edge ne $last_edge} {
      set index 0
      set last_edge $edge
    }
    incr index
    puts $channel [format "%-20s %-7s %-6s %-6s %5d %-9s %10.3f %10.3f" \
      $name $direction $type $edge $index $layer $x $y]
  }

  # List each supply shape, west to east, then south to north
  puts $channel ""
  puts $channel [format "%-20s %-7s %-9s %10s %10s %10s %10s" supply use layer x0_um y0_um x1_um y1_um]
  foreach shape [lsort -real -index 3 [lsort -real -index 4 $supplies]] {
    lassign $shape name type layer x0 y0 x1 y1
    puts $channel [format "%-20s %-7s %-9s %10.3f %10.3f %10.3f %10.3f" $name $type $layer $x0 $y0 $x1 $y1]
  }
  close $channel
  flow_log "wrote $level.lef and $level.pins, [llength $signals] signal pins and\
    [llength $supplies] supply shapes"
} else {
  set corner [flow_env CORNER]
  set mode [flow_env MODE func]
  set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
  set sdc_file [flow_env VIEW_SDC]

  # Time the top's shift mode on the partition's shift views. The shift SDC
  # makes up for the functional views with an arc cut and a bound on the
  # chain ends, which the shift views make wrong, so both are dropped here.
  set dropped {}
  if {$mode eq "shift" && [info exists partition_master]} {
    proc macro_libs_at {corner} {
      return [list [sram_lib $::frame_bank_master $corner] \
        $::carrier_views/${::partition_master}_shift_$corner.lib]
    }
    set dropped {
      {^\s*set_disable_timing -from clk_ref -to scan_en\M}
      {^\s*set_max_delay .*u_carrier\*/scan_out}
    }
  }

  # Time one corner alone, or the faster views take the slow clock-to-output
  read_corner_libraries [list $corner]
  read_db [file join [flow_env RESULTS_DIR] final.odb]

  # Drop the driving cells, which would count into every arc of the model
  lappend dropped {^\s*set_driving_cell\M}
  set source [open $sdc_file]
  set sdc [file join $views $name.sdc]
  set channel [open $sdc w]
  set matches [dict create]
  foreach line [split [read $source] "\n"] {
    set keep 1
    foreach pattern $dropped {
      if {[regexp $pattern $line]} {
        dict incr matches $pattern
        set keep 0
      }
    }
    if {$keep} {
      puts $channel $line
    }
  }
  close $source
  close $channel
  foreach pattern $dropped {
    if {![dict exists $matches $pattern]} {
      error "no line of $sdc_file matches $pattern"
    }
  }
  set ::env(SDC_FILE) $sdc
  read_built_constraints

  # Split a clock on several ports into one clock a port. The model hangs every
  # arc of a clock on its first port, and the top drives each port through a
  # tree of its own. The new clocks take no uncertainty, which counts only in
  # their minimum period.
  foreach clock [all_clocks] {
    set ports [get_property $clock sources]
    if {[llength $ports] < 2} {
      continue
    }
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    create_clock -name $clock_name -period $period -waveform $waveform [lindex $ports 0]
    set_propagated_clock [get_clocks $clock_name]
    foreach port [lrange $ports 1 end] {
      create_clock -name ${clock_name}_[get_name $port] -period $period -waveform $waveform $port
      set_propagated_clock [get_clocks ${clock_name}_[get_name $port]]
    }
    flow_log "split $clock_name over [llength $ports] ports"
  }

  # Extract at the router's nominal rules. The corner SPEF of the hand-off put
  # 37 ps more latency into the slow view, and the top laid out on such views
  # lost 16 ps of shift-mode hold in the flat timing.
  extract_routed

  # Write the model of this corner and mode
  write_timing_model -corner $corner -library_name $name [file join $views $name.lib]
  flow_log "wrote $name.lib from [file tail $sdc_file]"
}
