# rxa_top clock trees

# Build the reference-family trees from the roots in clock_gen. Partition
# clock pins are sinks with their own latency from the partition's timing
# views. IHP's Liberty limits fanout to 8, leaves included, and each leaf
# keeps one place free for the bank clock pins that are hung on after the tree.
set clock_fanout_limit 8
set clock_cluster_size 7
set clock_hook_buffer sg13g2_buf_8
set clock_hook_delay 0.10

# Bound the skew, or the builder spends it on timing. 0.2 ns of the 0.25 ns
# physical budget leaves the rest to routing.
set clock_max_skew 0.20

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
# List the branches behind the inverters and the launch clock muxes at the
# bank pins too. A net behind a cell gets a tree only if it is listed, and one
# inverter drove 75 registers with a slew of 0.24 ns at the slow corner, one
# launch mux 76 registers with 0.78 ns at typical.
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [net_driver $net] kind driver
  if {$kind eq "iterm" && [regexp {^sg13g2_(inv|mux2)_} [[[$driver getInst] getMaster] getName]]} {
    lappend clock_nets [$net getName]
  }
}
set clock_nets [lsort -unique $clock_nets]

clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# Move each bank's clock cells (the inverter ahead of the launch mux, and the
# launch and macro muxes) up the register tree by the latency of the launch
# mux and the tree behind it. Left on a leaf, the bank's input registers took
# the clock 0.36 to 0.46 ns after the registers beside them. In shift mode both
# take the rising edge, and the writers' words into the banks needed 2,300 hold
# cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach mux [[block] getInsts] {
  if {![string match */u_launch_clk_mux/u_cell [$mux getName]]} {
    continue
  }
  set wrapper [file dirname [file dirname [$mux getName]]]
  lassign [net_driver [[$mux findITerm A0] getNet]] kind inverter_pin
  set pins [list [$mux findITerm A1] [[$inverter_pin getInst] findITerm A] \
    [[[block] findInst $wrapper/u_macro_clk_mux/u_cell] findITerm A0]]
  set leaf_net [[lindex $pins 0] getNet]

  # Arrivals at the mux, at the launch registers, which take the falling edge
  # in function mode, and at the leaf's own registers
  set at_mux [get_property [get_pins [$mux getName]/A1] arrival_max_rise]
  set launch {}
  foreach reg_pin [get_pins $wrapper/*_q*/CLK] {
    lappend launch [get_property $reg_pin arrival_max_rise]
  }
  set leaf {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_scan_flop [$iterm getInst]]} {
      lappend leaf [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  if {[llength $launch] == 0 || [llength $leaf] == 0} {
    flow_log "$wrapper: no launch or leaf registers found, clock cells left on [$leaf_net getName]"
    continue
  }
  set period [get_property [get_clocks clk_ref] period]
  set lateness [expr {[tcl::mathfunc::max {*}$launch] - $period / 2 - [tcl::mathfunc::max {*}$leaf]}]
  set target [expr {$at_mux - $lateness}]

  # Walk up the tree to the net whose driver leaves the cells closest to the target
  set net $leaf_net
  set best $leaf_net
  set best_gap [expr {abs($at_mux - $target)}]
  for {set level 0} {$level < 8} {incr level} {
    lassign [net_driver $net] kind driver_pin
    if {$kind ne "iterm" || ![string match sg13g2_buf_* [[[$driver_pin getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver_pin getInst] findITerm A] getNet]
    lassign [net_driver $net] kind upper_pin
    if {$kind ne "iterm"} {
      break
    }
    set at_net [get_property [get_pins [[$upper_pin getInst] getName]/[[$upper_pin getMTerm] getName]] arrival_max_rise]
    if {abs($at_net + $clock_hook_delay - $target) < $best_gap && [net_load_count $net] < $clock_fanout_limit} {
      set best $net
      set best_gap [expr {abs($at_net + $clock_hook_delay - $target)}]
    }
  }
  if {$best eq $leaf_net} {
    flow_log [format "%s: launch registers %.3f ns late, clock cells stay on the leaf" $wrapper $lateness]
    continue
  }

  # Drive the cells from a buffer of their own on that net, beside the launch mux
  set hook [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_hook_buffer] ${wrapper}_clock_hook]
  set hook_net [odb::dbNet_create [block] ${wrapper}_clock_hooked]
  $hook_net setSigType CLOCK
  [$hook findITerm A] connect $best
  [$hook findITerm X] connect $hook_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $hook_net
  }
  $hook setLocation {*}[$mux getLocation]
  $hook setPlacementStatus PLACED
  flow_log [format "%s: launch registers %.3f ns late, clock cells moved to %s" $wrapper $lateness [$best getName]]
}
estimate_parasitics -placement

# Delay the test inputs of the divider muxes by the divider registers' clock
# to output. In shift mode the divided roots take clk_ref there and skip the
# registers, so they left clock_gen ahead of the clk_ref root and missed hold
# into the partitions' receive registers. Function mode cuts these inputs.
# The chain ends once the test input is at least 20 ps late, since the mux
# passes it about that much faster, and the partitions' clk_div4 pins already
# take the clock some 0.1 ns before their clk_ref pins.
set bypass_buffer sg13g2_buf_2
set bypass_tolerance 0.02
proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
foreach mux {u_div2_mux u_div4_mux u_div4_out_mux} {
  set cell u_clock_gen/$mux/u_cell
  set location [[[block] findInst $cell] getLocation]
  set gap [expr {[rise_arrival $cell/A0] - [rise_arrival $cell/A1]}]
  set ahead $gap
  set added 0
  while {$gap > -$bypass_tolerance && $added < 16} {
    insert_buffer -buffer_cell $bypass_buffer -load_pins [get_pins $cell/A1] \
      -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
      -buffer_name ${mux}_bypass_delay -net_name ${mux}_bypass_delayed
    incr added
    estimate_parasitics -placement
    set gap [expr {[rise_arrival $cell/A0] - [rise_arrival $cell/A1]}]
  }
  flow_log [format "%s: test input %.3f ns ahead of the divider output, %d delay buffers, %.3f ns after them" \
    $mux $ahead $added $gap]
}

# Balance the family with buffers at the earlier roots
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.03
