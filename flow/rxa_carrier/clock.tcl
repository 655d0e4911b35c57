# rxa_carrier clock trees

# Build the reference-family and rx_clk trees from the partition's clock pins.
# IHP's Liberty limits fanout to 8, leaves included, and each leaf keeps one
# place free for the SRAM clock pins that are hung on after the tree.
set clock_fanout_limit 8
set clock_cluster_size 7

# Bound the skew, or the builder spends it on timing. 0.2 ns of the 0.25 ns
# physical budget leaves the rest to routing.
set clock_max_skew 0.20

clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# Roots of the reference family, which must reach every register at one
# target so that the ratio paths see no more skew than the trees' own
set clock_family_roots {clk_ref clk_ref clk_div2 clk_div2 clk_div4 clk_div4}

# Balance the family with buffers at the earlier roots
set clock_balance_buffer sg13g2_buf_8
set clock_balance_tolerance 0.03
