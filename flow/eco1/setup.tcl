# ECO 1 settings

# Repair only where the ECO moved timing. The frozen top's routed estimate
# had setup slack of 0.558 ns and hold slack of 0.096 ns at its worst, in
# both modes, so endpoints under these floors are the ECO's own.
set eco_setup_floor 0.50
set eco_hold_floor 0.09

# The router goes on from its wires while violations are left and fall
set eco_route_rounds 4

# Liberty's fanout limit, which a net that the ECO loads further must keep
set max_fanout 8
set fanout_buffer sg13g2_buf_2

# Nets of release 1.2 with less setup slack than this at the routed estimate give
# the ECO's loads a buffer beside their driver
set eco_isolate_slack 3.0
set isolate_buffer sg13g2_buf_2
