# Parasitics of a routed level

proc fail_run {message} {
  puts "FAIL  $message"
  flush stdout
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
  return $::env($name)
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/lib/kit.tcl
set level [input EXTRACT_LEVEL]
set def_file [input EXTRACT_DEF]
set out_dir [input EXTRACT_DIR]
file mkdir $out_dir

# Read technology, cells, the level's SRAMs and, at the top, the partition's abstract
set lefs [list $tech_lef $cell_lef]
switch $level {
  rxa_carrier { lappend lefs [sram_lef $capture_buffer_master] }
  rxa_top_b1k { lappend lefs [sram_lef $frame_store_master] [input CARRIER_LEF] }
  default { lappend lefs [sram_lef $frame_bank_master] [input CARRIER_LEF] }
}
foreach lef $lefs {
  if {![file readable $lef]} {
    fail_run "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $def_file]} {
  fail_run "cannot read $def_file"
}
puts "\[extract\] $level from $def_file"
read_def $def_file

# Write the netlist from the same database, since the router's own netlist names some
# nets apart from the SPEF that the extraction writes. Cells without signal pins stay out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical [file join $out_dir $level.v]

# Extract with the flow's rules, and scale them to the slow and fast corners. The kit's
# maximum and minimum rule sets lie 11.5% and 12.2% from its nominal one in capacitance and
# 1.6% in resistance, measured on the partition, while their nominal capacitance is 2.5 times
# the flow's, which the router and the sign-off use.
set rules_file $platform_dir/rcx_patterns.rules
if {![file readable $rules_file]} {
  fail_run "cannot read $rules_file"
}
foreach {corner capacitance resistance} {slow 1.115 1.016 typ 1.0 1.0 fast 0.878 0.984} {
  puts "\[extract\] $corner corner, capacitance x $capacitance, resistance x $resistance"
  extract_parasitics -ext_model_file $rules_file
  if {$corner ne "typ"} {
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
  }
  write_spef [file join $out_dir $corner.spef]

  # Set the factors back, since adjust_rc scales from the factors it last set
  if {$corner ne "typ"} {
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  }
}
puts "\[extract\] wrote $level.v and the slow, typ and fast SPEF in $out_dir"
