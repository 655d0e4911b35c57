# Partition abstract

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# Write the outline, pins and blockages from the floorplan
load_stage 1_floorplan
write_abstract_lef -bloat_occupied_layers [file join [flow_env RESULTS_DIR] $design_name.lef]
