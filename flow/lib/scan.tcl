# Scan insertion on the database

proc find_net_or_create {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc port_net {port_name} {
  set bterm [[block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [find_net_or_create $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [find_net_or_create "[$inst getName]_[string tolower $pin_name]_scan"]
    $iterm connect $net
  }
  return $net
}

# Replace a cell by another with the same pins and more, keeping name, nets and region.
# The database swaps only masters of equal pin count.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $master $name]
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  return $twin
}

# Swap every plain flop for its scan twin, with the scan enable on SCE
proc swap_scan_flops {} {
  set enable [port_net $::scan_enable_port]
  set db [ord::get_db]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::scan_flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set twin [replace_master $inst \
      [$db findMaster [dict get $::scan_flop_map [[$inst getMaster] getName]]]]
    [$twin findITerm SCE] connect $enable
  }
  flow_log "swapped [llength $flops] flops for scan flops"
  return [llength $flops]
}

proc scan_masters {} {
  return [dict values $::scan_flop_map]
}

proc is_scan_flop {inst} {
  return [expr {[lsearch -exact [scan_masters] [[$inst getMaster] getName]] >= 0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none $net]
}

proc clock_path_entry {master_name} {
  foreach {pattern entry} $::clock_path_cells {
    if {[string match $pattern $master_name]} {
      return $entry
    }
  }
  return {}
}

# Trace a register's clock back through buffers, inverters and clock gates to the
# root of its tree: a port or the output of a mux or divider. Returns the
# root's name and whether the register takes the falling edge.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unclocked 0]
    }
    lassign [net_driver $net] kind term
    if {$kind eq "bterm"} {
      return [list [$term getName] $inverted]
    }
    if {$kind eq "none"} {
      return [list [$net getName] $inverted]
    }
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    set entry [clock_path_entry $master]
    if {$entry eq {} && [string match $::clock_gate_pattern $master] && [$driver getName] ni $::clock_root_gates} {
      set entry {CLK 0}
    }
    if {$entry eq {}} {
      return [list [$net getName] $inverted]
    }
    lassign $entry input_pin inverts
    set inverted [expr {$inverted ^ $inverts}]
    set net [[$driver findITerm $input_pin] getNet]
  }
  error "clock of [$inst getName] passes more than 64 cells"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers along rows of bands, alternating direction
proc serpentine {insts band} {
  set keyed {}
  set band_dbu [to_dbu $band]
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Build the chain order. Each domain with falling-edge registers heads a
# chain of its own, falling-edge registers first, because a lockup latch
# can't sit ahead of one. The other domains fill the chains up to an even
# length, so a chain changes tree only where it must.
proc plan_scan_chains {count band} {
  set domains [dict create]
  set total 0
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [clock_root $inst] root falling
    dict lappend domains $root [list $inst $falling]
    incr total
  }
  set heads {}
  set rest {}
  foreach root [lsort [dict keys $domains]] {
    set falling_insts {}
    set rising_insts {}
    foreach pair [dict get $domains $root] {
      if {[lindex $pair 1]} {
        lappend falling_insts [lindex $pair 0]
      } else {
        lappend rising_insts [lindex $pair 0]
      }
    }
    flow_log [format "clock %s: %d rising-edge and %d falling-edge scan flops" \
      $root [llength $rising_insts] [llength $falling_insts]]
    set ordered [concat [serpentine $falling_insts $band] [serpentine $rising_insts $band]]
    if {[llength $falling_insts] > 0} {
      lappend heads $ordered
    } else {
      set rest [concat $rest $ordered]
    }
  }

  # Cut heads to the target length, then top up and add chains from the rest
  set target [expr {max(1, int(ceil(double($total) / $count)))}]
  set chains {}
  foreach head $heads {
    while {[llength $head] > 0} {
      lappend chains [lrange $head 0 [expr {$target - 1}]]
      set head [lrange $head $target end]
    }
  }
  for {set k 0} {$k < [llength $chains] && [llength $rest] > 0} {incr k} {
    set room [expr {$target - [llength [lindex $chains $k]]}]
    if {$room > 0} {
      lset chains $k [concat [lindex $chains $k] [lrange $rest 0 [expr {$room - 1}]]]
      set rest [lrange $rest $room end]
    }
  }
  while {[llength $rest] > 0} {
    lappend chains [lrange $rest 0 [expr {$target - 1}]]
    set rest [lrange $rest $target end]
  }
  if {[llength $chains] > $count} {
    error "[llength $heads] falling-edge domains and $total flops need [llength $chains] chains, only $count ports"
  }
  while {[llength $chains] < $count} {
    lappend chains {}
  }
  return $chains
}

# Move a synchronizer's first stage away from the end of its chain
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    set is_first_stage 0
    foreach pattern $::sync_first_stage_pattern {
      if {[string match $pattern [$inst getName]]} {
        set is_first_stage 1
      }
    }
    if {!$is_first_stage} {
      break
    }
  }
  if {$i < 0} {
    error "chain holds only synchronizer first stages"
  }
  if {$i != $last} {
    set keep [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $keep
  }
  return $chain
}

# Put each synchronizer's second stage straight after its first, so that the
# first stage's output never reaches a lockup latch
proc pair_sync_stages {chain} {
  set k 0
  while {$k < [llength $chain]} {
    set inst [lindex $chain $k]
    set is_first_stage 0
    foreach pattern $::sync_first_stage_pattern {
      if {[string match $pattern [$inst getName]]} {
        set is_first_stage 1
      }
    }
    if {$is_first_stage} {
      set second {}
      foreach iterm [[output_net $inst Q] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
          set second $load
        }
      }
      set position [lsearch -exact $chain $second]
      if {$second ne {} && $position >= 0 && $position != $k + 1} {
        set chain [lreplace $chain $position $position]
        if {$position < $k} {
          incr k -1
        }
        set chain [linsert $chain [expr {$k + 1}] $second]
      }
    }
    incr k
  }
  return $chain
}

# A latch that holds the last register of one tree for the next tree
proc add_lockup {name from_inst} {
  set db [ord::get_db]
  set latch [odb::dbInst_create [block] [$db findMaster $::lockup_latch_master] $name]
  set tie [odb::dbInst_create [block] [$db findMaster $::tie_high_master] ${name}_tie]
  set tie_net [odb::dbNet_create [block] ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from_inst Q]
  set out_net [odb::dbNet_create [block] ${name}_q]
  [$latch findITerm Q] connect $out_net
  lassign [$from_inst getLocation] x y
  set region [$from_inst getRegion]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $cell
    }
  }
  return $out_net
}

# Hand a scan output port over to the net that the chain ends on. Remove the
# constant that drove the port, with any buffers that synthesis put after it.
proc drive_scan_out {port_name net} {
  set bterm [[block] findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
  }
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 \
      && [llength [$old_net getITerms]] == 1} {
    set inst [[lindex [$old_net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      break
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  $bterm connect $net
}

proc stitch_scan_chains {count band} {
  set chains [plan_scan_chains $count $band]
  set total_lockups 0
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    if {[llength $chain] == 0} {
      error "chain $k has no flops"
    }
    set chain [pair_sync_stages [fix_chain_end $chain]]
    set net [port_net "$::scan_in_port\[$k\]"]
    set previous {}
    set previous_root {}
    set previous_falling 0
    set lockups 0
    foreach inst $chain {
      lassign [clock_root $inst] root falling
      if {$previous ne {} && $root ne $previous_root && !$previous_falling} {
        set net [add_lockup "scan_lockup_${k}_$lockups" $previous]
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
      set previous $inst
      set previous_root $root
      set previous_falling $falling
    }
    drive_scan_out "$::scan_out_port\[$k\]" $net
    flow_log [format "chain %d: %d flops, %d lockup latches, from %s to %s" \
      $k [llength $chain] $lockups [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    if {[llength $chain] > $::scan_chain_limit} {
      flow_log "chain $k is over the limit of $::scan_chain_limit flops"
    }
    incr total_lockups $lockups
  }
  global_connect
  return $total_lockups
}
