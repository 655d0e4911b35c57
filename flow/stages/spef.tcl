# Parasitics of the routed level

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# Extract the final database at the rules' nominal RC
read_corner_libraries slow
read_db [file join [flow_env RESULTS_DIR] final.odb]
extract_routed
write_spef [flow_env SPEF_FILE]
flow_log "wrote [flow_env SPEF_FILE]"
