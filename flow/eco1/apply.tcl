# Functional ECO on the routed top

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/rxa_top/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/eco1/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]
set results [flow_env RESULTS_DIR]
file mkdir $reports

# Load the frozen top and time it on its routes
read_corner_libraries {slow fast}
read_db [flow_env ECO_START_DB]
read_built_constraints
set_dont_use $dont_use_cells
set_routing_adjustments
extract_routed
report_corner_slack [file join $reports eco_func_slack_before.rpt]
lassign [report_cell_use [file join $reports cells_before.rpt]] cells_before area_before

# Edits that the cone copy writes
set eco_new_cells {}
set eco_touched [dict create]

proc eco_find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "ECO: cell $name exists already"
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [to_dbu [snap_down $x $::site_width]] [to_dbu [snap_down $y $::row_height]]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
}

proc eco_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create [block] $name
}

proc eco_clock_net {name} {
  eco_net $name
  [[block] findNet $name] setSigType CLOCK
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

# Move a register's input to a new net, and keep the old net for the sweep
proc eco_rewire {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  lappend ::eco_old_nets $old
  dict set ::eco_touched [$old getName] 1
  dict set ::eco_touched $net_name 1
}

# Put a new register into a chain ahead of a register, whose scan input it takes over
proc eco_stitch {new_name after_name before_name} {
  set new_inst [eco_find_inst $new_name]
  set scan_input [[eco_find_inst $before_name] findITerm SCD]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$new_inst findITerm SCD] connect $chain_net
  set output [[$new_inst findITerm Q] getNet]
  $scan_input connect $output
  dict set ::eco_touched [$chain_net getName] 1
  dict set ::eco_touched [$output getName] 1
  flow_log "ECO: $new_name stitched between $after_name and $before_name"
}

# Remove logic that no longer drives a load, back from the given nets
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sweep_dead_logic {nets} {
  set removed {}
  set work $nets
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[[block] findNet [$net getName]] eq "NULL" || [net_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_diode} {
        lappend ::eco_removed_diodes [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set inputs {}
      set live 0
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          if {[net_loads $other] > 0} {
            set live 1
          }
        } else {
          lappend inputs $other
        }
      }
      if {$live} {
        continue
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      foreach other $inputs {
        dict set ::eco_touched [$other getName] 1
        lappend work $other
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Go on routing from the wires while violations are left and their count falls
proc route_violations {} {
  set channel [open [file join [flow_env REPORTS_DIR] eco_drc.rpt] r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc close_route {rounds} {
  set count [route_violations]
  for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
    flow_log "ECO: $count routing violations left, routing again"
    detailed_route -output_drc [file join [flow_env REPORTS_DIR] eco_drc.rpt] -verbose 1
    set last $count
    set count [route_violations]
    if {$count >= $last} {
      break
    }
  }
  flow_log "ECO: $count routing violations"
  return $count
}

# Setup slack of each net's driver before the edits, for the nets that the ECO loads
set eco_start_slack [dict create]

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return {}
}

proc eco_note_start_slack {names} {
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [net_driver_pin $net]
    if {$pin ne {}} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        dict set ::eco_start_slack $name $slack
      }
    }
  }
}

# Put the ECO's loads on a net with little setup slack behind one buffer beside the net's
# driver, so that the net keeps its own loads' wire and timing. The ECO's loads lie in
# the north strip, and a weak driver of release 1.2 lost up to 2.4 ns when it drove them
# directly.
proc isolate_loaded_nets {limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  dict for {name slack} $::eco_start_slack {
    if {$slack >= $limit} {
      continue
    }
    set net [[block] findNet $name]
    set moved {}
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $inst
      } elseif {[lsearch -exact $::eco_new_cells $inst] >= 0} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0 || $driver eq "NULL"} {
      continue
    }
    incr added
    set buffer_name [format "%s_isolate%d" [flow_env ECO_PREFIX eco1] $added]
    set buffer [odb::dbInst_create [block] $master $buffer_name]
    lassign [inst_xy $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_cells $buffer
    set output [odb::dbNet_create [block] ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    dict set ::eco_touched [$output getName] 1
  }
  flow_log "ECO: $added nets under $limit ns of setup slack give the new loads a buffer of their own"
  return $added
}

# Give a touched net that now has too many loads a buffer for the loads nearest to the ECO's
# own, until the net is within the limit again
proc split_overloaded {limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  dict for {name flag} $::eco_touched {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_loads $net] <= $limit} {
      continue
    }
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || [[$inst getMaster] getName] eq $::antenna_diode} {
        continue
      }
      if {[lsearch -exact $::eco_new_cells $inst] >= 0} {
        lappend new_loads $iterm
      } else {
        lappend old_loads $iterm
      }
    }
    set x 0
    set y 0
    foreach iterm $new_loads {
      lassign [inst_xy [$iterm getInst]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $new_loads]
    set x [expr {$x / max($count, 1)}]
    set y [expr {$y / max($count, 1)}]
    set moved $new_loads
    set keyed {}
    foreach iterm $old_loads {
      lassign [inst_xy [$iterm getInst]] ix iy
      lappend keyed [list [expr {abs($ix - $x) + abs($iy - $y)}] $iterm]
    }
    set extra [expr {[net_loads $net] - [llength $moved] + 1 - $limit}]
    foreach item [lsort -real -index 0 $keyed] {
      if {$extra <= 0} {
        break
      }
      lappend moved [lindex $item 1]
      incr extra -1
    }
    set before [net_loads $net]
    for {set first 0} {$first < [llength $moved]} {incr first $limit} {
      incr added
      set buffer_name [format "%s_fanout%d" [flow_env ECO_PREFIX eco1] $added]
      set buffer [odb::dbInst_create [block] $master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::eco_new_cells $buffer
      set output [odb::dbNet_create [block] ${buffer_name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm [lrange $moved $first [expr {$first + $limit - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      dict set ::eco_touched [$output getName] 1
    }
    flow_log "ECO: $name had $before loads, [llength $moved] moved behind buffers, [net_loads $net] left"
  }
  return $added
}

# Copy the cones, sweep the old ones and stitch the new registers
eco_begin
set eco_old_nets {}
set eco_removed_diodes {}
source [flow_env ECO_EDITS]
set removed [sweep_dead_logic $eco_old_nets]
set channel [open [file join $reports eco_removed.txt] w]
puts $channel [join $removed "\n"]
close $channel
flow_log "ECO: [llength $eco_new_cells] cells added, [llength $removed] dead cells and [llength $eco_removed_diodes] of their antenna diodes removed"

isolate_loaded_nets $eco_isolate_slack $isolate_buffer
split_overloaded $max_fanout $fanout_buffer

# Lock only the cells that are left, since the round's list held the removed ones
set ::eco_unlocked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_snapshot [$inst getName]]} {
    lappend ::eco_unlocked $inst
  }
}

# Reroute every net whose pins changed, then legalize the new cells, fill and route
set rerouted 0
dict for {name flag} $eco_touched {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
flow_log "ECO: $rerouted touched nets to reroute"
eco_end
close_route $eco_route_rounds
extract_routed
report_corner_slack [file join $reports eco_func_slack_after.rpt]

# Hold every start cell as it is while repair works, so that repair buffers the ECO's nets and
# sizes the ECO's own cells, and no start cell is resized, moved or taken out. The round's end
# places them again as they were.
proc hold_start_cells {flag} {
  set held 0
  foreach inst [[block] getInsts] {
    if {[dict exists $::eco_snapshot [$inst getName]]} {
      $inst setDoNotTouch $flag
      if {$flag && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      incr held
    }
  }
  return $held
}

# Worst setup and hold slack over some scenes
proc scene_slack {scenes} {
  set worst {max 1e30 min 1e30}
  foreach scene $scenes {
    foreach delay {max min} {
      set path_ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $path_ends] > 0} {
        set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
        dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
      }
    }
  }
  return $worst
}

# Repair function mode where the new cells miss
set func_slack [scene_slack {slow fast}]
flow_log "ECO: function mode setup [dict get $func_slack max] ns, hold [dict get $func_slack min] ns"
if {[dict get $func_slack max] < $eco_setup_floor || [dict get $func_slack min] < $eco_hold_floor} {
  eco_begin
  hold_start_cells 1
  repair_timing -setup -setup_margin $eco_setup_floor -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $eco_hold_floor -hold_missed_only -skip_cell_moves -skip_placing_again
  hold_start_cells 0
  eco_end
  close_route $eco_route_rounds
  extract_routed
}

# Time shift mode beside function mode, and repair what it alone sees
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [concat [list [cell_lib $corner]] [macro_libs_at $corner]]
}
read_sdc -mode shift [string map {.func.sdc .shift.sdc} [flow_env SDC_FILE]]
source $::platform_dir/setRC.tcl
extract_routed
set shift_slack [scene_slack {shift_slow shift_fast}]
flow_log "ECO: shift mode setup [dict get $shift_slack max] ns, hold [dict get $shift_slack min] ns"
if {[dict get $shift_slack min] < $eco_hold_floor} {
  eco_begin
  hold_start_cells 1
  repair_timing -hold -hold_margin $eco_hold_floor -hold_missed_only -skip_cell_moves -skip_placing_again
  hold_start_cells 0
  eco_end
  close_route $eco_route_rounds
  extract_routed
}
report_corner_slack [file join $reports eco_slack_final.rpt]
set_mode func
report_corner_slack [file join $reports eco_func_slack_final.rpt]

# Write the patched top
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]
flow_log "wrote final.odb, final.def and final.v"
lassign [report_cell_use [file join $reports cells_after.rpt]] cells_after area_after
flow_log [format "ECO: %+d cells, %+.0f um2" [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}]]
report_clock_trees [file join $reports final_clock_tree.rpt]
detailed_route -check_only -output_drc [file join $reports final_drc.rpt]
check_antennas -report_file [file join $reports final_antenna.rpt]
