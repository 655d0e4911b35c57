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

# Hold repair to a margin. The tools include may give a version of its own,
# which stands in for this one.
proc repair_hold {margin args} {
  repair_timing -hold -hold_margin $margin {*}$args
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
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

# Tighter bounds that the level's repairs aim for, beside its constraints.
# They steer repair at the placement, clock tree and global route stages
# only, and stay out of the views, the ECO and the sign-off.
proc read_repair_targets {} {
  if {![info exists ::repair_targets]} {
    return
  }
  foreach command $::repair_targets {
    eval $command
  }
  flow_log "[llength $::repair_targets] repair targets beside the constraints"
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

# Read technology, cells and macros with one timing corner each
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [list [cell_lib $corner]] [macro_libs_at $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage_corners {stage corners} {
  read_corner_libraries $corners
  read_db [file join [flow_env RESULTS_DIR] $stage.odb]
}

# Read the SDC once the tree stands, so that port delays follow its mean arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc [flow_env SDC_FILE]
  source $::platform_dir/setRC.tcl
}

# Worst slack and failing total per clock: setup at the slow corner, hold at every corner
proc report_corner_slack {file} {
  set channel [open $file w]
  set checks {max slow setup}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lappend checks min $corner hold
  }
  foreach {delay corner check} $checks {
    set worst [dict create]
    set total [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
        -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
      set clock [$path_end target_clk]
      set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [get_full_name [[$path_end vertex] pin]]]
      }
      if {![dict exists $total $name]} {
        dict set total $name 0.0
      }
      if {$slack < 0} {
        dict set total $name [expr {[dict get $total $name] + $slack}]
      }
    }
    foreach name [lsort [dict keys $worst]] {
      lassign [dict get $worst $name] slack pin
      set line [format "%-14s %-5s %-5s wns %8.3f tns %9.3f ns  at %s" \
        $name $check $corner $slack [dict get $total $name] $pin]
      flow_log $line
      puts $channel $line
    }
  }
  close $channel
}

# Cell count and area without fill
proc report_cell_use {file} {
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    incr count
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set line [format "cells %d area %.0f um2" $count $area]
  flow_log $line
  set channel [open $file w]
  puts $channel $line
  close $channel
  return [list $count $area]
}

# Clock pins of the SRAMs, with their nets
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin_name {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      # Leave a pin behind its own clock mux there: the mux inputs are the tree's sinks
      lassign [net_driver [$iterm getNet]] kind driver
      if {$kind eq "iterm" && [string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend pins $iterm [$iterm getNet]
    }
  }
  return $pins
}

# The port or cell output that a clock net starts from, past buffers and
# inverters, and whether it is inverted on the way
proc clock_net_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind term
    if {$kind eq "bterm"} {
      return [list [$term getName] $inverted]
    }
    if {$kind eq "none"} {
      return [list [$net getName] $inverted]
    }
    set driver [$term getInst]
    set entry [clock_path_entry [[$driver getMaster] getName]]
    if {$entry eq {}} {
      return [list [$net getName] $inverted]
    }
    lassign $entry input_pin inverts
    set inverted [expr {$inverted ^ $inverts}]
    set net [[$driver findITerm $input_pin] getNet]
  }
  error "clock net [$net getName] passes more than 64 cells"
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Hang each SRAM clock pin on the nearest upright leaf net of the register
# tree that has room under the fanout limit
proc hang_sram_clocks {pins fanout_limit} {
  set leaves [dict create]
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    lassign [clock_net_root $net] root inverted
    if {!$inverted} {
      dict set leaves [$net getName] [list $root $net]
    }
  }
  foreach {iterm root} $pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    dict for {name entry} $leaves {
      lassign $entry leaf_root net
      if {$leaf_root ne $root || [net_load_count $net] >= $fanout_limit} {
        continue
      }
      lassign [net_driver $net] kind driver
      if {$kind ne "iterm"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "no leaf of $root has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    flow_log [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [to_um $best_distance]]
  }
}

# Insertion delay and skew of each clock, with derates, at each corner
proc report_clock_trees {file} {
  set channel [open $file w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $channel "corner $corner"
    with_output_to_variable text {report_clock_latency -scenes $corner -include_internal_latency -digits 3}
    puts $channel $text
    with_output_to_variable text {report_clock_skew -scenes $corner -digits 3}
    puts $channel $text
  }
  close $channel
  flow_log "wrote [file tail $file]"
}

# Net that a clock's tree starts from: a port, or an instance pin given as INST/PIN
proc clock_root_net {root} {
  set bterm [[block] findBTerm $root]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [[block] findInst [file dirname $root]]
  if {$inst eq "NULL"} {
    error "no port or instance for clock root $root"
  }
  return [[$inst findITerm [file tail $root]] getNet]
}

# Bring every tree of a clock family to the mean arrival of the latest one,
# with buffers at the roots of the earlier ones
# Mean arrival of a clock at its registers at one corner, spare flops left
# out: they meet no ratio path, and at the top they would draw the family's
# target toward the far clusters. The arrivals come from the port-budget
# procedures of the sign-off's SDC helper, which the constraints source.
proc mean_register_arrival {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    error "no register arrival of $clock at $corner"
  }
  set sum 0.0
  set count 0
  dict for {pin time} [dict get $found $corner] {
    if {[string match spare_* [get_full_name [$pin instance]]]} {
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock at $corner"
  }
  return [expr {$sum / $count}]
}

proc balance_clock_family {roots buffer tolerance} {
  estimate_parasitics -placement
  set means [dict create]
  foreach {clock root} $roots {
    dict set means $clock [mean_register_arrival $clock slow]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  flow_log [format "family target %.3f ns at the slow corner" $target]
  foreach {clock root} $roots {
    set added 0
    while {[dict get $means $clock] < $target - $tolerance && $added < 16} {
      set net [clock_root_net $root]
      insert_buffer -net [$net getName] -buffer_cell $buffer \
        -buffer_name ${clock}_balance -net_name ${clock}_balance
      incr added
      estimate_parasitics -placement
      dict set means $clock [mean_register_arrival $clock slow]
    }
    # Resize the last buffer where it steps over the target, which one buffer's
    # whole delay can do
    if {[info exists ::clock_balance_trim_sizes] && $added > 0 && [dict get $means $clock] > $target + $tolerance} {
      set last {}
      foreach iterm [[clock_root_net $root] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set last [$iterm getInst]
        }
      }
      if {$last eq {} || ![string match *${clock}_balance* [$last getName]]} {
        error "$clock: no balance buffer on the root net to resize"
      }
      set best [list [[$last getMaster] getName] [expr {abs([dict get $means $clock] - $target)}]]
      foreach size $::clock_balance_trim_sizes {
        if {![$last swapMaster [[ord::get_db] findMaster $size]]} {
          error "$clock: cannot resize [$last getName] to $size"
        }
        estimate_parasitics -placement
        set error [expr {abs([mean_register_arrival $clock slow] - $target)}]
        if {$error < [lindex $best 1]} {
          set best [list $size $error]
        }
      }
      if {![$last swapMaster [[ord::get_db] findMaster [lindex $best 0]]]} {
        error "$clock: cannot resize [$last getName] to [lindex $best 0]"
      }
      estimate_parasitics -placement
      dict set means $clock [mean_register_arrival $clock slow]
    }
    flow_log [format "%s: %d balance buffers, mean arrival %.3f ns" \
      $clock $added [dict get $means $clock]]
  }
}

# Antenna diode beside an instance pin or a port, on its net
proc add_diode {name net x y} {
  set master [[ord::get_db] findMaster $::antenna_diode]
  set diode [odb::dbInst_create [block] $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [to_dbu $x] [to_dbu $y]
  $diode setPlacementStatus PLACED
  return $diode
}

# Share each tie net among tie cells of up to group_size neighbouring loads.
# The buffers that synthesis or an earlier repair put on a tie net are taken
# off first. The cell loads are binned on a grid of pitch um, by the cell's
# origin or, where the level sets tie_at_pins, by the pin, and each run of up
# to group_size loads in a bin, in order along x, gets a tie cell of its own
# at its first load, under dont_touch so that later repairs leave it as it
# is. A tie net that also drives ports keeps its tie cell for them.
proc share_tie_cells {masters group_size pitch} {
  set tie_buffers {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pending [list [$iterm getNet]]
      while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
            lappend tie_buffers [$load_inst getName]
            lappend pending [[$load_inst findITerm X] getNet]
          }
        }
      }
    }
  }
  # An empty list would strip every buffer
  if {[llength $tie_buffers] > 0} {
    remove_buffers {*}$tie_buffers
  }
  flow_log "took [llength $tie_buffers] buffers off the tie nets"

  set ties {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend ties $inst
    }
  }
  set groups 0
  set grid [to_dbu $pitch]
  foreach tie $ties {
    set output {}
    foreach iterm [$tie getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    if {$output eq {} || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        if {[info exists ::tie_at_pins] && $::tie_at_pins} {
          lassign [$iterm getAvgXY] found x y
        } else {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [expr {int($x / $grid)}] [expr {int($y / $grid)}] $x $iterm $y]
      }
    }
    if {[llength $loads] <= $group_size} {
      continue
    }
    set bins [dict create]
    foreach load $loads {
      dict lappend bins "[lindex $load 0] [lindex $load 1]" $load
    }
    set master [$tie getMaster]
    set pin_name [[$output getMTerm] getName]
    dict for {key members} $bins {
      set members [lsort -integer -index 2 $members]
      for {set first 0} {$first < [llength $members]} {incr first $group_size} {
        set group [lrange $members $first [expr {$first + $group_size - 1}]]
        set name [$tie getName]_share$groups
        set new_tie [odb::dbInst_create [block] $master $name]
        set new_net [odb::dbNet_create [block] ${name}_net]
        [$new_tie findITerm $pin_name] connect $new_net
        foreach load $group {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $new_net
        }
        if {[info exists ::tie_at_pins] && $::tie_at_pins} {
          $new_tie setLocation [lindex [lindex $group 0] 2] [lindex [lindex $group 0] 4]
        } else {
          $new_tie setLocation {*}[[[lindex [lindex $group 0] 3] getInst] getLocation]
        }
        $new_tie setPlacementStatus PLACED
        $new_net setDoNotTouch 1
        incr groups
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      flow_log "[$tie getName] keeps [llength [$net getBTerms]] ports of [$net getName]"
    } else {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  flow_log "tie loads shared out over $groups tie cells of up to $group_size loads"
  return $groups
}

# A block's abstract has no antenna values, so a wire across its edge can
# break the rule in the GDS while check_antennas passes. Give each input port
# a diode beside its pin.
proc protect_input_ports {} {
  set count 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    lassign [core_box] core_llx core_lly core_urx core_ury
    set x [expr {min(max([to_um $x], $core_llx), $core_urx - 2.0)}]
    set y [expr {min(max([to_um $y], $core_lly), $core_ury - 4.0)}]
    add_diode port_diode_$count $net $x $y
    incr count
  }
  flow_log "added $count diodes at input ports"
}

# At the top, give each gate that a partition output drives a diode beside it
proc protect_partition_loads {partition_master} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        add_diode partition_diode_$count $net [to_um $x] [to_um $y]
        incr count
      }
    }
  }
  flow_log "added $count diodes at gates that the partitions drive"
}

# Worst slack over all corners, setup or hold
proc worst_slack_of {delay} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# Extract the routes, with the cut resistances in ohms that the level names. A level
# that names a capacitance scale for each corner is extracted as the sign-off does.
proc extract_routed {} {
  if {[info exists ::routed_cut_resistance]} {
    foreach {layer ohms} $::routed_cut_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  if {[info exists ::routed_capacitance_scale]} {
    extract_routed_by_corner $::routed_capacitance_scale
    return
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

# Extract a DEF of the design in OpenROAD with the same rules, model and cut resistances
# as the sign-off, and give each scene a copy with the capacitance scale of its corner in
# the C_UNIT line, as the sign-off scales its corners. Each scene's name ends with the
# name of its corner.
proc extract_routed_by_corner {scales} {
  set folder [file join [flow_env RESULTS_DIR] extraction]
  file mkdir $folder
  set stem [file join $folder routed_[pid]]
  write_def $stem.def
  set lefs [concat [list $::tech_lef $::cell_lef] $::macro_lefs]
  set cuts [expr {[info exists ::routed_cut_resistance] ? $::routed_cut_resistance : {}}]
  set script [file normalize [file join [flow_env FLOW_DIR] .. scripts extract_routed.tcl]]
  set start [clock seconds]
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
      EXTRACT_RULES=$::platform_dir/rcx_patterns.rules EXTRACT_CUTS=$cuts \
      [flow_env OPENROAD openroad] -threads [flow_env FLOW_THREADS 1] -no_init -no_splash -exit $script \
      > $stem.log 2>@1} message]} {
    error "extraction of $stem.def failed, see $stem.log: $message"
  }
  set channel [open $stem.spef]
  set nominal [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "$stem.spef has no nominal C_UNIT line"
  }

  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set scale {}
    dict for {corner value} $scales {
      if {[string match *$corner $scene]} {
        set scale $value
      }
    }
    if {$scale eq {}} {
      error "no capacitance scale for scene $scene"
    }
    set channel [open $stem.$scene.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $scene $stem.$scene.spef
    file delete $stem.$scene.spef
  }
  file delete $stem.def $stem.spef $stem.log
  flow_log "extracted the routes in OpenROAD in [expr {[clock seconds] - $start}] s, scenes [join [lmap scene [sta::scenes] {$scene name}] {, }]"
}

# Signal nets with a load pin over a slew
proc slow_nets {slew} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $slew} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Drive each net from a buffer beside its driver, of the smallest of the cells
# whose loads' slew is within the target, or else the last
proc buffer_at_drivers {nets cells target} {
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set name [$net getName]
    insert_buffer -net [get_nets $name] -buffer_cell [lindex $cells 0] -location [list [to_um $x] [to_um $y]] \
      -buffer_name slew_driver -net_name slew_driver
    # Find the buffer by its last name part, since it takes the driver's hierarchy
    set buffer NULL
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match slew_driver* [file tail [[$iterm getInst] getName]]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "no buffer was put on $name"
    }
    set output [[$buffer findITerm X] getNet]
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      if {[llength [slow_loads $output $target]] == 0} {
        break
      }
    }
    flow_log [format "%s: %s beside its driver" $name [[$buffer getMaster] getName]]
  }
}

proc slow_loads {net slew} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "INPUT" && $pin ne "" && [get_property $pin slew_max] > $slew} {
      lappend found $pin
    }
  }
  return $found
}

# Free the buffer trees' nets among some nets, and return those freed
proc free_tree_nets {nets} {
  set freed {}
  foreach net $nets {
    if {[$net isDoNotTouch] && [string match *_tree_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  return $freed
}

# Mend the slew that the ECO's reroutes left, in the current mode, with the case
# analysis of the level's case ports lifted: the router's timer gives a net that
# case analysis holds no slew, where the sign-off read 1.31 ns on a branch of
# scan_mode. repair_design mends the nets over the margin first, with the trees'
# nets among them free, which every other repair leaves alone. Its buffers half
# way along a net that crosses a bank row find no row there and were moved up to
# 436 um, so each net still over the limit then takes a buffer beside its driver.
# The case analysis comes back with the constraints, read again.
proc mend_routed_slew {margin cells} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  set limit [sta::max_slew_check_limit]
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set nets [slow_nets $target]
  flow_log [format "slew: %d nets over %.3f ns, %d over the limit of %.3f ns" \
    [llength $nets] $target [llength [slow_nets $limit]] $limit]
  if {[llength $nets] > 0} {
    set freed [free_tree_nets $nets]
    eco_begin
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $freed {
      $net setDoNotTouch 1
    }
    read_built_constraints
    eco_end
    extract_routed
    foreach port $::case_ports {
      unset_case_analysis [get_ports $port]
    }
    set nets [slow_nets $limit]
    flow_log "slew: [llength $nets] nets over the limit after repair_design"
  }
  if {[llength $nets] > 0} {
    set freed [free_tree_nets $nets]
    eco_begin
    buffer_at_drivers $nets $cells $target
    foreach net $freed {
      $net setDoNotTouch 1
    }
    read_built_constraints
    eco_end
    extract_routed
    foreach port $::case_ports {
      unset_case_analysis [get_ports $port]
    }
    set nets [slow_nets $limit]
  }
  read_built_constraints
  flow_log "slew: [llength $nets] nets left over the limit"
  return [llength $nets]
}

# Worst setup ends of function mode at the slow corner, one line each: slack, end, start
proc report_setup_ends {file count} {
  set channel [open $file w]
  set written 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end check_role] ne "setup" || $written == $count} {
      continue
    }
    incr written
    puts $channel [format "%.4f %s %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[$path_end vertex] pin]] [get_full_name [get_property $path_end startpoint]]]
  }
  close $channel
  flow_log "wrote [file tail $file]"
}

# Put each logic cell outside every region into the region of the cells that it
# serves. Repair, clock and hold buffers join no region, and the placer keeps
# every region as a fence, so it had moved buffer trees that feed cells inside a
# region out to the region's edge, and their nets crossed the bank rows twice.
# A cell joins when every load that it drives lies in one region, and an antenna
# diode when every other load on its net does. Registers stay put.
# A buffer that mends slew beside its driver stays there.
proc join_regions {} {
  if {[llength [[block] getRegions]] == 0} {
    return 0
  }
  set candidates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] eq "NULL" && ![$master isBlock] && ![$master isSequential]
        && [$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match slew_driver* [file tail [$inst getName]]]} {
      lappend candidates $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $candidates {
      if {[$inst getRegion] ne "NULL"} {
        continue
      }
      set region [region_served $inst]
      if {$region ne "NULL"} {
        $region addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  flow_log "$joined cells joined the regions of their loads"
  return $joined
}

# Region that holds every load of a cell, or NULL
proc region_served {inst} {
  set diode [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
  set regions {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || !($diode || [$iterm getIoType] eq "OUTPUT")} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return NULL
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$other getIoType] eq "INPUT"
          && [[$cell getMaster] getName] ne $::antenna_diode} {
        lappend regions [$cell getRegion]
      }
    }
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] != 1} {
    return NULL
  }
  return $regions
}

# Place and location of every instance, to find what an edit touched
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Open an ECO round on a routed and filled database: fillers out, old cells
# locked so that only new and resized cells move
proc eco_begin {} {
  remove_fillers
  set ::eco_snapshot [placement_snapshot]
  set ::eco_unlocked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::eco_unlocked $inst
    }
  }
  global_route -start_incremental
}

# Legalize the edits, reroute the nets whose pins changed or moved, and fill
proc eco_end {} {
  foreach inst $::eco_unlocked {
    $inst setPlacementStatus LOCKED
  }
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_snapshot $name]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    } elseif {[lindex [dict get $::eco_snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  join_regions
  detailed_placement
  foreach inst $::eco_unlocked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_snapshot $name]
        && [dict get $::eco_snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  flow_log "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to reroute"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  set report [file join [flow_env REPORTS_DIR] eco_drc.rpt]
  detailed_route -output_drc $report -verbose 1
  reroute_marker_nets $report
  return [dict size $nets]
}

# Signal nets named in a detailed route's report of the violations left
proc marker_nets {report} {
  if {![file readable $report]} {
    error "no report of the detailed route's violations at $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set names $name $net
    }
  }
  return $names
}

# Route the signal nets of the violations that a detailed route left again from
# the global route, where the rest of the design's wires now stand. An
# incremental session keeps the guides of the nets that it did not change, and
# the detailed router gives up with more nets than tracks where those guides
# and the new routes crowd the few TopMetal1 tracks over the frame banks. The
# markers' clock nets are left to the detailed router. Returns the signal nets
# left in markers.
proc reroute_marker_nets {report {rounds 2}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [marker_nets $report]
    if {[dict size $names] == 0} {
      return 0
    }
    global_route -start_incremental
    dict for {name net} $names {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    flow_log "route repair, round $round: [dict size $names] signal nets in the violations left, routed again from the global route"
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
  set left [dict size [marker_nets $report]]
  flow_log "route repair: $left signal nets still in violations after $rounds rounds"
  return $left
}

# The net that leaves the cells under an instance prefix with the most loads
# outside them, such as a synchronizer's output
# Take out the buffers and inverter pairs that earlier repairs put on a net's
# fanout, so that every load hangs on the net itself again
proc collapse_buffers {net} {
  set repeaters {}
  set loads {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current inverted]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        lappend repeaters $inst
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          if {[llength [$output getBTerms]] > 0} {
            error "[$output getName] behind a repeater of [$net getName] drives a port"
          }
          lappend pending $output [expr {$inverted ^ ($kind eq "inv")}]
        }
      } else {
        if {$inverted} {
          error "[$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
        }
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $repeaters {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  }
  flow_log "[$net getName]: [llength $repeaters] repeaters taken out, [llength $loads] loads on the net"
  return [llength $repeaters]
}

# Output net of the input buffer that buffer_ports put on a port
proc port_buffer_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match input* [$inst getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
          return [$pin getNet]
        }
      }
    }
  }
  error "port $port has no input buffer"
}

proc module_output_net {prefix} {
  set best NULL
  set best_count 0
  foreach inst [[block] getInsts] {
    if {![string match $prefix/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      set count 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![string match $prefix/* [[$load getInst] getName]]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $net
        set best_count $count
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net leaves $prefix"
  }
  return $best
}

# Split points {x y ...} by place into groups of up to size, halving the set
# across its wider side with the counts of the halves in proportion
proc split_by_place {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set sorted [lsort -integer -index $axis $points]
  return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_by_place [lrange $sorted $first end] $size]]
}

# Drive the loads of a net through a tree of buffers, built level by level
# from the loads up: the pins of each level are split by place into groups of
# up to fanout, and each group gets a buffer at its centre, of the level's
# cell in the list (the last serves the levels above). A root buffer beside
# the driver takes the top level. The buffers and their nets are kept from
# repair, which had strung the loads of such a net along one chain of
# repeaters that passed from group to group.
proc buffer_tree {net cells fanout name} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    error "[$net getName] has no cell driver"
  }
  set level 0
  set tree_nets {}
  while {1} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    if {[llength $pins] <= $fanout} {
      lassign [$driver getAvgXY] found x y
      set groups [list $pins]
      set root 1
    } else {
      set groups [split_by_place $pins $fanout]
      set root 0
    }
    foreach group $groups {
      if {!$root} {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      }
      set load_pins [lmap pin $group {string cat [[lindex $pin 2] getName] / [lindex $pin 3]}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
        -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_$level -net_name ${name}_$level
      lassign [lindex $group 0] x y inst pin_name
      lappend tree_nets [[$inst findITerm $pin_name] getNet]
    }
    flow_log [format "%s: level %d, %d %s for %d pins" $name $level [llength $groups] $cell [llength $pins]]
    incr level
    if {$root} {
      break
    }
  }

  # Keep the tree once it stands, since a buffer under dont_touch takes no new loads
  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
    foreach iterm [$tree_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  return [llength $tree_nets]
}

# Size each buffer on a signal net whose worst setup slack at the slow corner
# is under the slack limit for the wire that it drives: the smallest of the
# cells, in the order given, whose output slew there is within the slew
# limit, or else the last. Buffers are taken from the loads back to the
# drivers, so that each is sized for the inputs after it.
proc size_repeaters {cells slew_limit slack_limit} {
  set candidates {}
  set total 0
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $cells [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    incr total
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[catch {expr {double([get_property $pin slack_max])}} slack] || $slack >= $slack_limit} {
      continue
    }
    lappend candidates [list [get_property $pin arrival_max_rise] $inst $pin]
  }

  set resized [dict create]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate arrival inst pin
    if {[get_property $pin slew_max] <= $slew_limit} {
      continue
    }
    set from [[$inst getMaster] getName]
    foreach cell [lrange $cells [expr {[lsearch -exact $cells $from] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[get_property $pin slew_max] <= $slew_limit} {
        break
      }
    }
    dict incr resized "$from [[$inst getMaster] getName]"
  }
  set count 0
  dict for {change number} $resized {
    flow_log "repeaters: $number from [lindex $change 0] to [lindex $change 1]"
    incr count $number
  }
  flow_log [format "repeaters: %d of %d under %.2f ns of slack sized for a slew of %.2f ns, of %d on signal nets" \
    $count [llength $candidates] $slack_limit $slew_limit $total]
  return $count
}

# Place each clock gate below the roots at the centre of the clock pins that it
# drives, so that the tree behind it stays short and the builder balances
# through it
proc place_clock_gates {} {
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match $::clock_gate_pattern [[$inst getMaster] getName]] || [$inst getName] in $::clock_root_gates} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  flow_log "$moved clock gates placed at their registers"
}

