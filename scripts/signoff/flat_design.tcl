# Flat design in the timer

# Inputs come from the environment, so that a fault case can swap any one of them
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    fail_run "$name: cannot read $path"
  }
  return $path
}

proc fail_run {message} {
  puts "FAIL  $message"
  flush stdout
  exit 1
}

set ::flat_start [clock seconds]
proc note {message} {
  puts [format "\[flat %4d s\] %s" [expr {[clock seconds] - $::flat_start}] $message]
  flush stdout
}

# Parasitics of one level and corner: DIR/CORNER.spef
proc spef_file {name corner} {
  set path [file join [input $name] $corner.spef]
  if {![file readable $path]} {
    fail_run "$name: cannot read $path"
  }
  return $path
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set ::env(FLOW_DIR) $root/flow
source $root/flow/lib/kit.tcl
sta::set_thread_count 4

set mode [input FLAT_MODE]
set corners [input FLAT_CORNERS]
foreach corner $corners {
  if {![dict exists $corner_conditions $corner]} {
    fail_run "no corner $corner in the kit settings"
  }
}
define_corners {*}$corners

# Cells and SRAMs of each corner, with a derivative's own frame bank
if {[info exists ::env(FRAME_BANK_MASTER)] && $::env(FRAME_BANK_MASTER) ne ""} {
  set frame_bank_master $::env(FRAME_BANK_MASTER)
}
note "frame bank $frame_bank_master"
foreach corner $corners {
  foreach lib [list [cell_lib $corner] [sram_lib $capture_buffer_master $corner] \
      [sram_lib $frame_bank_master $corner]] {
    if {![file readable $lib]} {
      fail_run "cannot read $lib"
    }
    note "$corner liberty [file tail $lib]"
    read_liberty -corner $corner $lib
  }
}

# Both levels' netlists, the partition linked into the top
set carrier_netlist [input_file CARRIER_NETLIST]
set top_netlist [input_file TOP_NETLIST]
note "netlists $carrier_netlist and $top_netlist"
read_verilog $carrier_netlist
read_verilog $top_netlist
if {![link_design rxa_top]} {
  fail_run "rxa_top does not link"
}

# Fail on a cell that no Liberty names, which links as an empty box whose paths drop out of timing
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend empty $cell
  }
}
if {[llength $empty] > 0} {
  set first [lindex $empty 0]
  fail_run "[llength $empty] instances have no Liberty cell, first [get_full_name $first] ([get_property $first ref_name])"
}

set partitions [get_cells -quiet u_carrier*]
if {[llength $partitions] != 4} {
  fail_run "expected 4 partitions u_carrier0..3, found [llength $partitions]"
}

# Parasitics of each level and corner, the partition's under each of its instances
foreach corner $corners {
  set carrier_spef [spef_file CARRIER_PARASITICS $corner]
  set top_spef [spef_file TOP_PARASITICS $corner]
  foreach partition $partitions {
    set name [get_full_name $partition]
    note "$corner parasitics $carrier_spef on $name"
    read_spef -corner $corner -path $name $carrier_spef
  }
  note "$corner parasitics $top_spef"
  read_spef -corner $corner $top_spef
}

# Constraints of the mode as sign-off reads them, with scan_en held and the trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
# The top's constraints may cut arcs of the partition's timing view, which the flat design
# replaces by the partition's own cells. Skip those cuts and note each.
rename ::set_disable_timing {}
proc ::set_disable_timing {args} {
  if {[catch {::sta::set_disable_timing {*}$args} message]} {
    if {$message ne "STA-0430"} {
      error $message
    }
    set shown {}
    foreach arg $args {
      lappend shown [join [lmap item $arg {expr {[catch {get_full_name $item} name] ? $item : $name}}]]
    }
    note "skipped a cut on a partition's timing view (STA-0430): [join $shown]"
  }
}

set sdc_files [list [input_file TOP_SDC]]
if {[info exists ::env(FLAT_SDC)]} {
  lappend sdc_files {*}$::env(FLAT_SDC)
}
# Source the files rather than read them, so that the cut above takes their commands
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    fail_run "cannot read $sdc"
  }
  note "constraints $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]
note "clocks propagated"

# Every driver with loads must carry extracted wires. A driver whose net crosses a
# partition pin can be annotated on one side only; such drivers are counted, not failed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} \
    $annotation -> unannotated listed partial]} {
  fail_run "no parasitic annotation summary in the timer's report"
}
set loaded 0
foreach pin_name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr loaded
    note "no parasitics on $pin_name, which drives [llength $loads] pins"
  }
}
note "$unannotated drivers without parasitics, $loaded of them with loads; $partial partly annotated at partition pins"
if {$loaded > 0} {
  fail_run "$loaded loaded drivers have no parasitics"
}
