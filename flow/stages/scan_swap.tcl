# Scan flop swap

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Swap the flops and tie their enables to scan_en
load_stage 1_floorplan
swap_scan_flops
global_connect
report_design_area
write_stage 2_scan_swap
