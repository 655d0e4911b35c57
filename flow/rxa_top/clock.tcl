# rxa_top clock trees

# Build the reference-family trees from the roots in clock_gen. Partition
# clock pins are sinks with their own latency from the partition's timing
# views. IHP's Liberty limits fanout to 8, leaves included, and each leaf
# keeps one place free for the bank clock pins that are hung on after the tree.
set clock_fanout_limit 8
set clock_cluster_size 7

# Bound the skew, or the builder spends it on timing. 0.2 ns of the 0.25 ns
# physical budget leaves the rest to routing.
set clock_max_skew 0.20

# Leave each receive clock unbuffered. It reaches only its partition's pin,
# straight above the port, and no row lies between them.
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
# List the falling-edge branches behind the inverters at the bank pins too.
# A net behind an inverter gets a tree only if it is listed, and one
# inverter drove 75 registers with a slew of 0.24 ns at the slow corner.
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [net_driver $net] kind driver
  if {$kind eq "iterm" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    lappend clock_nets [$net getName]
  }
}
set clock_nets [lsort -unique $clock_nets]

clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# Balance the family with buffers at the earlier roots
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.03
