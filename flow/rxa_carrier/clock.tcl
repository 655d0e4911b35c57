# rxa_carrier clock trees

# Build the trees. The cells' fanout limit of 8 binds the leaves too, and
# the root needs a buffer distance on this kit.
set_propagated_clock [all_clocks]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -balance_levels \
  -distance_between_buffers 100
