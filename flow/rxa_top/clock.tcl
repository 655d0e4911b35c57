# rxa_top clock trees

# Build the reference-family trees from the roots in clock_gen. Partition
# clock pins are sinks with their own latency from the partition's timing
# views. IHP's Liberty limits fanout to 8, leaves included, and each leaf
# keeps one place free for the bank clock pins that are hung on after the tree.
set clock_fanout_limit 8
set clock_cluster_size 7
set clock_hook_buffer sg13g2_buf_8
set clock_hook_delay 0.10

# Bound the skew tightly, or the builder spends it on timing. Bounded at
# 0.2 ns, the clk_ref tree came out in two groups of leaves 0.23 ns apart on
# extracted wires, and with the derates the ratio paths from the partitions
# into align_ctrl and the bank writers reached 0.75 ns of skew.
set clock_max_skew 0.05

# Leave each receive clock unbuffered. It reaches only its partition's pin,
# straight above the port across the port band.
set receive_clock_nets {}
foreach carrier {0 1 2 3} {
  lappend receive_clock_nets [[[[block] findBTerm rx${carrier}_clk] getNet] getName]
}
set_cts_config -skip_nets $receive_clock_nets

# Roots of the reference family in clock_gen, which leave it together and
# must reach every register, bank and partition at one target
set clock_family_roots {
  clk_ref  u_clock_gen/u_ref_root/u_cell/GCLK
  clk_div2 u_clock_gen/u_div2_mux/u_cell/X
  clk_div4 u_clock_gen/u_div4_mux/u_cell/X
}

# Build a tree from each root, and one from the clk_ref pin to clock_gen.
# Built from the pin alone, the divider and the gate would hang on the
# clk_ref tree and leave it two nanoseconds apart.
set clock_nets [list [[clock_root_net clk_ref] getName]]
foreach {clock root} $clock_family_roots {
  lappend clock_nets [[clock_root_net $root] getName]
}
# List the branches behind the inverters, the launch clock muxes at the bank
# pins and the clock gates too. A net behind a cell gets a tree only if it is
# listed, and one inverter drove 75 registers with a slew of 0.24 ns at the
# slow corner, one launch mux 76 registers with 0.78 ns at typical. The builder
# balances each gate's clock pin with the delay of the gate and its tree.
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [net_driver $net] kind driver
  if {$kind eq "iterm" && [regexp {^sg13g2_(inv|mux2|slgcp)_} [[[$driver getInst] getMaster] getName]]} {
    lappend clock_nets [$net getName]
  }
}
set clock_nets [lsort -unique $clock_nets]

# Build the trees behind the gates first, then those behind the inverters and
# muxes, then the roots, so that each tree is balanced with the time behind
# the cells that it reaches
proc driver_kind {net_name} {
  lassign [net_driver [[block] findNet $net_name]] kind driver
  if {$kind ne "iterm"} {
    return root
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match $::clock_gate_pattern $master] && [[$driver getInst] getName] ni $::clock_root_gates} {
    return gate
  }
  if {[regexp {^sg13g2_(inv|mux2)_} $master]} {
    return cell
  }
  return root
}
foreach kind {gate cell root} {
  set nets {}
  foreach net_name $clock_nets {
    if {[driver_kind $net_name] eq $kind} {
      lappend nets $net_name
    }
  }
  flow_log "clock trees behind ${kind}s: [llength $nets] nets"
  if {[llength $nets] == 0} {
    continue
  }
  clock_tree_synthesis -clk_nets $nets \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
}

# Bring each bank's launch registers and macro clock pin to the mean arrival
# of the clk_ref registers. The builder treats the wrapper's clock cells as
# sinks of a leaf, so the launch registers, behind the launch gate, the
# inverter, the launch mux and a tree of their own, took the clock up to 1.1 ns
# after the macro pin beside them, and the macro pin, behind its own mux, 0.2 ns
# after the registers around it. Each side moves up the register tree on a buffer of
# its own, to the latest net that leaves it early, and delay buffers make up
# the rest. The common path then ends no higher than needed, which keeps the
# derates on the separate branches small.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_pad_buffer sg13g2_buf_2
set bank_pad_tolerance 0.03
set bank_pad_limit 12
set half_period [expr {[get_property [get_clocks clk_ref] period] / 2}]

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean late arrival at the rising-edge registers of the clk_ref tree
proc register_tree_mean {root_net_name} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [string match */u_sram/* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [clock_net_root $net] root inverted
    if {$root eq $root_net_name && !$inverted} {
      lappend arrivals [rise_arrival [$inst getName]/CLK]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no registers on $root_net_name"
  }
  return [mean $arrivals]
}

# Mean late arrival of a wrapper's launch registers, from the falling edge
proc launch_arrival {wrapper} {
  set arrivals {}
  foreach reg_pin [get_pins $wrapper/*_q*/CLK] {
    lappend arrivals [get_property $reg_pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "$wrapper: no launch registers found"
  }
  return [expr {[mean $arrivals] - $::half_period}]
}

proc macro_arrival {wrapper} {
  return [rise_arrival $wrapper/u_macro/A_CLK]
}

# A net and the nets above it, each with the arrival at its driver's output
proc tree_path {leaf_net} {
  set path {}
  set net $leaf_net
  for {set level 0} {$level < 16} {incr level} {
    lassign [net_driver $net] kind driver_pin
    if {$kind ne "iterm" || ![string match sg13g2_buf_* [[[$driver_pin getInst] getMaster] getName]]} {
      break
    }
    lappend path $net [rise_arrival [[$driver_pin getInst] getName]/X]
    set net [[[$driver_pin getInst] findITerm A] getNet]
  }
  return $path
}

# Nearest buffered net of a leaf's tree with room for one more load whose
# arrival leaves the side at the target or earlier, as a list of none or one
proc nearest_early_net {leaf_net wanted pin} {
  lassign [clock_net_root $leaf_net] root inverted
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach net [[block] getNets] {
    if {[net_load_count $net] >= $::clock_fanout_limit} {
      continue
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lindex [clock_net_root $net] 0] ne $root} {
      continue
    }
    set at_net [rise_arrival [[$driver getInst] getName]/X]
    if {$at_net + $::clock_hook_delay > $wanted + $::bank_pad_tolerance} {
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
    return {}
  }
  flow_log [format "%s: hook net %s, %.1f um away, off the side's own path" [[$pin getInst] getName] [$best getName] [to_um $best_distance]]
  return [list $best]
}

# Hang some clock pins of a wrapper on a buffer of their own, on the latest
# tree net that brings the side's sinks to the target or earlier, then pad
proc hang_side {wrapper side pins measure target} {
  # Time the side from its latest pin
  set latest [lindex $pins 0]
  set at_pins [rise_arrival [[$latest getInst] getName]/[[$latest getMTerm] getName]]
  foreach pin [lrange $pins 1 end] {
    set at_pin [rise_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    if {$at_pin > $at_pins} {
      set latest $pin
      set at_pins $at_pin
    }
  }
  set leaf_net [$latest getNet]
  set side_delay [expr {[$measure $wrapper] - $at_pins}]
  set wanted [expr {$target - $side_delay}]
  set candidates {}
  foreach {net at_net} [tree_path $leaf_net] {
    if {[net_load_count $net] < $::clock_fanout_limit && $at_net + $::clock_hook_delay <= $wanted + $::bank_pad_tolerance} {
      lappend candidates $net
    }
  }
  # Where every net above the side is full, take the nearest net of the tree
  # that leaves the side early and has room. With the request gates the launch
  # sides hang near the root, where two neighbouring banks found no room.
  if {[llength $candidates] == 0} {
    set candidates [nearest_early_net $leaf_net $wanted [lindex $pins 0]]
  }
  if {[llength $candidates] == 0} {
    flow_log [format "%s: %s %.3f ns from the target, no net above it has room" \
      $wrapper $side [expr {[$measure $wrapper] - $target}]]
    return
  }

  # Take the first candidate, and go higher while the side is still late
  set hook [odb::dbInst_create [block] [[ord::get_db] findMaster $::clock_hook_buffer] ${wrapper}_${side}_hook]
  set hook_net [odb::dbNet_create [block] ${wrapper}_${side}_hooked]
  $hook_net setSigType CLOCK
  [$hook findITerm X] connect $hook_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $hook_net
  }
  set first_inst [[lindex $pins 0] getInst]
  $hook setLocation {*}[$first_inst getLocation]
  $hook setPlacementStatus PLACED
  foreach net $candidates {
    set hook_input [$hook findITerm A]
    if {[$hook_input getNet] ne "NULL"} {
      $hook_input disconnect
    }
    $hook_input connect $net
    estimate_parasitics -placement
    set gap [expr {$target - [$measure $wrapper]}]
    if {$gap >= -$::bank_pad_tolerance} {
      break
    }
  }

  # Pad the side up to the target
  set location [list [to_um [lindex [$first_inst getLocation] 0]] [to_um [lindex [$first_inst getLocation] 1]]]
  set load_pins [get_pins [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]]
  set pads 0
  while {$gap > $::bank_pad_tolerance && $pads < $::bank_pad_limit} {
    insert_buffer -buffer_cell $::bank_pad_buffer -load_pins $load_pins -location $location \
      -buffer_name ${wrapper}_${side}_pad -net_name ${wrapper}_${side}_padded
    incr pads
    estimate_parasitics -placement
    set gap [expr {$target - [$measure $wrapper]}]
  }
  flow_log [format "%s: %s on %s with %d delay buffers, %.3f ns from the target" \
    $wrapper $side [[[$hook findITerm A] getNet] getName] $pads [expr {-$gap}]]
}

# Delay a bank clock mux's test input to its functional input's arrival. In shift
# mode the launch mux passes the gated clock ahead of the inverter and the macro mux
# the inverted clock from high on the tree, so without this the launch registers
# took the test clock 0.33 ns early and the macro pin 0.8 ns early. Function
# mode cuts these inputs, so repair sees the delay buffers as idle and took them
# out until they were kept from it. Each offset takes out the half period of an
# input on the inverted clock.
proc pad_test_input {cell func_offset test_offset} {
  set location [[[block] findInst $cell] getLocation]
  set gap [expr {[rise_arrival $cell/A0] - $func_offset - [rise_arrival $cell/A1] + $test_offset}]
  set early $gap
  set step 0.08
  set pads 0
  while {$gap > $step / 2 && $pads < $::bank_pad_limit} {
    insert_buffer -buffer_cell $::bank_pad_buffer -load_pins [get_pins $cell/A1] \
      -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
      -buffer_name [file dirname $cell]_test_pad -net_name [file dirname $cell]_test_padded
    lassign [net_driver [[[[block] findInst $cell] findITerm A1] getNet]] kind pad_pin
    [$pad_pin getInst] setDoNotTouch 1
    incr pads
    estimate_parasitics -placement
    set next [expr {[rise_arrival $cell/A0] - $func_offset - [rise_arrival $cell/A1] + $test_offset}]
    set step [expr {$gap - $next}]
    set gap $next
  }
  flow_log [format "%s: test input %.3f ns ahead, %d delay buffers, %.3f ns after them" $cell $early $pads $gap]
}

set register_target [register_tree_mean [[clock_root_net u_clock_gen/u_ref_root/u_cell/GCLK] getName]]
flow_log [format "clk_ref registers: mean arrival %.3f ns at the slow corner" $register_target]
foreach mux [[block] getInsts] {
  if {![string match */u_launch_clk_mux/u_cell [$mux getName]]} {
    continue
  }
  set wrapper [file dirname [file dirname [$mux getName]]]
  set macro_mux [[block] findInst $wrapper/u_macro_clk_mux/u_cell]
  set launch_gate [[block] findInst $wrapper/u_launch_gate/u_cell]
  hang_side $wrapper macro [list [$macro_mux findITerm A0]] macro_arrival $register_target
  hang_side $wrapper launch [list [$launch_gate findITerm CLK]] launch_arrival $register_target
  pad_test_input $wrapper/u_launch_clk_mux/u_cell $half_period 0
  pad_test_input $wrapper/u_macro_clk_mux/u_cell 0 $half_period
}
estimate_parasitics -placement

# Delay the forwarded clock's test input by the divider register's clock to
# output, so that clk_div4_out leaves clock_gen in shift mode as it does in
# function mode. Function mode cuts this input. The chain ends once the test
# input is at least 20 ps late, since the mux passes it about that much faster.
set bypass_buffer sg13g2_buf_2
set bypass_tolerance 0.02
set cell u_clock_gen/u_div4_out_mux/u_cell
set location [[[block] findInst $cell] getLocation]
set gap [expr {[rise_arrival $cell/A0] - [rise_arrival $cell/A1]}]
set ahead $gap
set added 0
while {$gap > -$bypass_tolerance && $added < 16} {
  insert_buffer -buffer_cell $bypass_buffer -load_pins [get_pins $cell/A1] \
    -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
    -buffer_name u_div4_out_mux_bypass_delay -net_name u_div4_out_mux_bypass_delayed
  incr added
  estimate_parasitics -placement
  set gap [expr {[rise_arrival $cell/A0] - [rise_arrival $cell/A1]}]
}
flow_log [format "u_div4_out_mux: test input %.3f ns ahead of the divider output, %d delay buffers, %.3f ns after them" \
  $ahead $added $gap]

# Delay the divided roots' test inputs until, in shift mode, each partition's
# clk_div2 and clk_div4 pins take the test clock just ahead of its clk_ref
# pin. Inside a partition the receive registers shift on the clk_ref pin and
# hand words to clk_div4 and clk_div2 registers with little data delay, and
# the partitions' views, made in function mode, hide these paths from repair.
# Function mode cuts the test inputs, so this runs once the family is
# balanced. Shift-mode arrivals are taken as the test input's arrival, plus
# the mux's test arc scaled as the timer scales its functional arc, plus the
# tree below the mux.
proc mean_pin_arrival {pattern} {
  set arrivals {}
  foreach pin [get_pins $pattern] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [mean $arrivals]
}

# Rising delay of one cell arc from the delay calculator, which gives it also
# where case analysis disables the arc in timing
proc rising_arc_delay {cell from to} {
  with_output_to_variable text {report_dcalc -scene slow -from [get_pins $cell/$from] -to [get_pins $cell/$to] -digits 4}
  set start [string first "$from ^ -> $to ^" $text]
  if {$start < 0 || ![regexp {Delay = ([0-9.]+)} [string range $text $start end] -> delay] || $delay <= 0} {
    error "no rising $from to $to delay of $cell in: $text"
  }
  return $delay
}

# The divided pins take the test clock with the clk_ref pins. Each partition
# holds its paths between pins to its shift-mode pin tolerance, which covers
# what this alignment at the slow corner leaves at the fast one. A level may
# set its own lead.
if {![info exists shift_divided_lead]} {
  set shift_divided_lead -0.08
}

proc balance_test_clocks {} {
  estimate_parasitics -placement
  set target [expr {[mean_pin_arrival u_carrier*/clk_ref] - $::shift_divided_lead}]
  foreach {mux clock} {u_div2_mux clk_div2 u_div4_mux clk_div4} {
    set cell u_clock_gen/$mux/u_cell
    set location [[[block] findInst $cell] getLocation]
    # Scale the test arc as the timer scales the functional one, derate included
    set functional_arc [expr {[rise_arrival $cell/X] - [rise_arrival $cell/A0]}]
    set test_arc [expr {$functional_arc * [rising_arc_delay $cell A1 X] / [rising_arc_delay $cell A0 X]}]
    set below [expr {[mean_pin_arrival u_carrier*/$clock] - [rise_arrival $cell/X]}]
    set shift_arrival [expr {[rise_arrival $cell/A1] + $test_arc + $below}]
    set early [expr {$target - $shift_arrival}]
    set step 0.08
    set added 0
    while {$target - $shift_arrival > $step / 2 && $added < 16} {
      insert_buffer -buffer_cell $::bypass_buffer -load_pins [get_pins $cell/A1] \
        -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
        -buffer_name ${mux}_bypass_delay -net_name ${mux}_bypass_delayed
      incr added
      estimate_parasitics -placement
      set test_arc [expr {$functional_arc * [rising_arc_delay $cell A1 X] / [rising_arc_delay $cell A0 X]}]
      set next [expr {[rise_arrival $cell/A1] + $test_arc + $below}]
      set step [expr {$next - $shift_arrival}]
      set shift_arrival $next
    }
    flow_log [format "%s: partitions' %s pins %.3f ns ahead of clk_ref in shift mode, %d delay buffers, %.3f ns ahead after them" \
      $mux $clock [expr {$early + $::shift_divided_lead}] $added [expr {$target - $shift_arrival + $::shift_divided_lead}]]
  }
}

# Balance the family with buffers at the earlier roots
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.03
set clock_balance_trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16}
