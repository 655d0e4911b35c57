# Scan stitch by location

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Chain the flops by location, with lockups between trees
load_stage 3_global_place
stitch_scan_chains $scan_chain_count $scan_band_height
write_stage 4_scan_stitch
