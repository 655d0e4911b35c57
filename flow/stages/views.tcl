# Partition views

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set views [flow_env VIEWS_DIR]
set view [flow_env VIEW]
file mkdir $views

# Edge of the die that a port lies on
proc pin_edge {x y} {
  lassign [die_box] llx lly urx ury
  set distances [list [expr {$y - $lly}] south [expr {$ury - $y}] north \
    [expr {$x - $llx}] west [expr {$urx - $x}] east]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

if {$view eq "abstract"} {
  # Write the outline, pins, blockages and TopMetal1 supply pins
  read_corner_libraries slow
  read_db [file join [flow_env RESULTS_DIR] final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $views $design_name.lef]

  # Write the pin order: edge, then position along it
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [to_um $x]
    set y [to_um $y]
    set edge [pin_edge $x $y]
    set along [expr {$edge in {north south} ? $x : $y}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
  }
  set channel [open [file join $views $design_name.pins] w]
  puts $channel [format "%-20s %-7s %-6s %-9s %10s %10s" pin dir edge layer x_um y_um]
  foreach pin [lsort -real -index 1 [lsort -index 0 $pins]] {
    lassign $pin edge along name direction layer x y
    puts $channel [format "%-20s %-7s %-6s %-9s %10.3f %10.3f" $name $direction $edge $layer $x $y]
  }
  close $channel
  flow_log "wrote $design_name.lef and $design_name.pins, [llength $pins] pins"
} else {
  # Time one corner alone, or the faster views take the slow clock-to-output
  set corner [flow_env CORNER]
  read_corner_libraries [list $corner]
  read_db [file join [flow_env RESULTS_DIR] final.odb]

  # Drop the driving cells, which would count into every arc of the model
  set source [open [flow_env SDC_FILE]]
  set sdc [file join $views ${design_name}_$corner.sdc]
  set channel [open $sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $channel $line
    }
  }
  close $source
  close $channel
  set ::env(SDC_FILE) $sdc
  read_built_constraints
  extract_routed

  # Write the model of this corner
  write_timing_model -corner $corner -library_name ${design_name}_$corner \
    [file join $views ${design_name}_$corner.lib]
  flow_log "wrote ${design_name}_$corner.lib"
}
