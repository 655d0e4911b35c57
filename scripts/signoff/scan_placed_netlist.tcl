# Netlist of a placed level

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set ::env(FLOW_DIR) $flow_dir
source $flow_dir/lib/common.tcl
source $flow_dir/[flow_env LEVEL]/setup.tcl

# Read the DEF with the level's cells and macros
read_libraries
read_def [flow_env PLACED_DEF]

# Write the netlist without supplies
set netlist [flow_env NETLIST_FILE]
file mkdir [file dirname $netlist]
write_verilog $netlist
flow_log "wrote $netlist"
