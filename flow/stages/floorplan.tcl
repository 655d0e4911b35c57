# Floorplan stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Read the netlist
read_libraries
read_verilog [flow_env NETLIST]
link_design $design_name
read_constraints

# Build the floorplan
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_design_area
write_stage 1_floorplan
