# Netlist and placement of the frozen top, for the ECO's cone copy

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/rxa_top/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set out [flow_env ECO_DUMP_DIR]
file mkdir $out

read_libraries
read_db [flow_env ECO_START_DB]

# Write cells with their centres, and each pin's net
set cells [open [file join $out cells.tsv] w]
set pins [open [file join $out pins.tsv] w]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  lassign [inst_xy $inst] x y
  puts $cells [join [list $name [[$inst getMaster] getName] [to_um $x] [to_um $y] [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $pins [join [list $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [$net getSigType]] "\t"]
  }
}
close $cells
close $pins

# Write the ports and their nets
set ports [open [file join $out ports.tsv] w]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  puts $ports [join [list [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}
close $ports
flow_log "wrote cells, pins and ports of [[block] getName] to $out"
