# Metal-only ECO on the routed top

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/rxa_top/setup.tcl
source $::env(FLOW_DIR)/eco2/setup.tcl
set_thread_count [flow_env FLOW_THREADS]
set reports [flow_env REPORTS_DIR]
set results [flow_env RESULTS_DIR]
file mkdir $reports

# Load the routed top of the base and time it on its routes
read_corner_libraries {slow fast}
read_db [flow_env ECO_START_DB]
read_built_constraints
set_routing_adjustments
extract_routed
report_corner_slack [file join $reports eco_slack_before.rpt]
set start_cells [placement_snapshot]

proc eco_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: pin $pin_name of $inst_name is missing or open"
  }
  return $iterm
}

# Nets whose pins the ECO changes, for rerouting
set touched [dict create]

proc touch {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    error "ECO: [$net getName] is a [$net getSigType] net"
  }
  dict set ::touched [$net getName] $net
}

# Move a pin to another net
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# Spare cells of the kinds asked for from the cluster nearest to some pins,
# among clusters that still have all of them unused
set used_spares {}

proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {[$inst getName] ni $::used_spares}]
}

proc take_spares {kinds pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]

  # Group the free spares by cluster
  set clusters [dict create]
  foreach inst [[block] getInsts] {
    if {![regexp {^(spare_\d+)_(.+)_\d+$} [$inst getName] -> cluster kind] || ![spare_unused $inst]} {
      continue
    }
    if {![dict exists $clusters $cluster $kind]} {
      dict set clusters $cluster $kind $inst
    }
  }
  set best {}
  set best_distance 1e30
  dict for {cluster cells} $clusters {
    set distance 0.0
    set complete 1
    foreach kind $kinds {
      if {![dict exists $cells $kind]} {
        set complete 0
        break
      }
      lassign [[dict get $cells $kind] getLocation] x y
      set distance [expr {$distance + abs($x - $target_x) + abs($y - $target_y)}]
    }
    if {$complete && $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "ECO: no cluster has free [join $kinds {, }]"
  }
  set taken {}
  foreach kind $kinds {
    set inst [dict get $clusters $best $kind]
    lappend taken $inst
    lappend ::used_spares [$inst getName]
    lassign [$inst getLocation] x y
    flow_log [format "ECO: %s at %.2f %.2f, %.0f um from the pins' centre" [$inst getName] [to_um $x] [to_um $y] \
      [to_um [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
  }
  return $taken
}

# The pin where a register's data enters from its logic: the input of the
# first buffer or delay cell in a run of them ahead of the data pin, or the
# data pin itself. A gate put there shares the run's delay, hold cells included.
proc data_entry {d_pin} {
  set entry $d_pin
  while {1} {
    set driver {}
    foreach iterm [[$entry getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $entry
    }
    set entry [$driver findITerm A]
  }
}

# Routing and via layers of a net's wires
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } elseif {[$decoder getLayer] ne "NULL"} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc frozen_shapes {net} {
  set found {}
  foreach layer [wire_layers $net] {
    if {$layer in $::eco_frozen_layers} {
      lappend found $layer
    }
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "ECO: [$inst getName] has no output"
}

global_route -start_incremental

# STATUS bit 2: clear_seen also follows the bit's own clear, and the clear of
# recovered acts only at the first clk_ref edge of the write's cycle, as the
# lost flags' does
set recovered [eco_inst {u_align_ctrl/recovered$_DFFE_PN0P_}]
set clear_seen_d [eco_pin {u_align_ctrl/clear_seen$_DFF_PN0_} D]
set clear_seen_q [eco_pin {u_align_ctrl/clear_seen$_DFF_PN0_} Q]
set hold_gate {}
foreach iterm [[[$recovered findITerm Q] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_nand2b_1" && [[$iterm getMTerm] getName] eq "B"} {
    set hold_gate [$iterm getInst]
  }
}
if {$hold_gate eq {}} {
  error "ECO: no sg13g2_nand2b_1 of recovered's hold term"
}
set clear_pin [$hold_gate findITerm A_N]
set clear_net [$clear_pin getNet]
flow_log "ECO: recovered's clear enters [$hold_gate getName]/A_N on [$clear_net getName]"
lassign [take_spares $eco_clear_spares [list $clear_seen_d $clear_pin]] seen_or seen_inv clear_and

set seen_next [new_net eco2_clear_seen_next]
set seen_entry [data_entry $clear_seen_d]
set seen_any [$seen_entry getNet]
rewire [$seen_or findITerm A] $seen_any
rewire [$seen_or findITerm B] $clear_net
rewire [output_pin $seen_or] $seen_next
rewire $seen_entry $seen_next

set seen_n [new_net eco2_clear_seen_n]
rewire [$seen_inv findITerm A] [$clear_seen_q getNet]
rewire [output_pin $seen_inv] $seen_n

set clear_now [new_net eco2_recovered_clear_now]
rewire [$clear_and findITerm A] $clear_net
rewire [$clear_and findITerm B] $seen_n
rewire [output_pin $clear_and] $clear_now
rewire $clear_pin $clear_now

# ID revision 0x03: bit 0 of the read data is also 1 on a top read of address
# 0xA. The decode of addresses 0xA and 0xE with a legal top read exists as an
# active-low net, and header bit 2 tells the two apart.
set reply_d [eco_pin {u_cfg_port/reply_data[0]$_DFF_P_} D]
set select_n [[eco_pin {u_cfg_port/_0730_} Y] getNet]
set address_bit [[eco_pin {u_cfg_port/header[2]$_DFF_P_} Q] getNet]
flow_log "ECO: ID decode on [$select_n getName], header bit 2 on [$address_bit getName]"
lassign [take_spares $eco_id_spares [list $reply_d [eco_pin {u_cfg_port/_0730_} Y]]] id_nor id_or

set id_select [new_net eco2_id_select]
rewire [$id_nor findITerm A] $select_n
rewire [$id_nor findITerm B] $address_bit
rewire [output_pin $id_nor] $id_select

set reply_next [new_net eco2_reply_data0_next]
set reply_entry [data_entry $reply_d]
rewire [$id_or findITerm A] [$reply_entry getNet]
rewire [$id_or findITerm B] $id_select
rewire [output_pin $id_or] $reply_next
rewire $reply_entry $reply_next

# Hold every touched net to the fanout limit, and keep the frozen layers as
# the base has them
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    error "ECO: $name has $loads loads, over the limit of $max_fanout"
  }
  set frozen [frozen_shapes $net]
  if {[llength $frozen] > 0} {
    error "ECO: $name has wires on [join $frozen {, }] in the base, which the ECO keeps"
  }
}

# Reroute the touched nets on the ECO's layers only
set rerouted 0
set lines {}
dict for {name net} $touched {
  lappend lines $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set channel [open [file join $reports eco_nets.txt] w]
puts $channel [join [lsort $lines] "\n"]
close $channel
set channel [open [file join $reports eco_spares.txt] w]
puts $channel [join [lsort $used_spares] "\n"]
close $channel
flow_log "ECO: $rerouted nets to reroute, listed in eco_nets.txt"
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1

proc route_violations {} {
  set channel [open [file join [flow_env REPORTS_DIR] eco_drc.rpt] r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set count [route_violations]
for {set round 1} {$round <= $eco_route_rounds && $count > 0} {incr round} {
  flow_log "ECO: $count routing violations left, routing again"
  detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
  set last $count
  set count [route_violations]
  if {$count >= $last} {
    break
  }
}
flow_log "ECO: $count routing violations"
dict for {name net} $touched {
  set frozen [frozen_shapes $net]
  if {[llength $frozen] > 0} {
    error "ECO: $name was routed on [join $frozen {, }]"
  }
}
flow_log "ECO: no touched net on [join $eco_frozen_layers {, }]"

# Check that no cell was added, removed, moved or resized
set after [placement_snapshot]
set changed 0
dict for {name place} $start_cells {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    flow_log "ECO: cell $name changed"
    incr changed
  }
}
if {[dict size $after] != [dict size $start_cells] || $changed > 0} {
  error "ECO: [expr {[dict size $after] - [dict size $start_cells]}] cells added and $changed changed"
}
flow_log "ECO: every cell in its start place, [dict size $after] cells"

# Time the patched top on its routes
extract_routed
report_corner_slack [file join $reports eco_slack_after.rpt]

# Write the patched top
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]
flow_log "wrote final.odb, final.def and final.v"
detailed_route -check_only -output_drc [file join $reports final_drc.rpt]
check_antennas -report_file [file join $reports final_antenna.rpt]
