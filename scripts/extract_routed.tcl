# Routed parasitics as the sign-off extracts them

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the views and the routed design
foreach lef [input EXTRACT_LEFS] {
  read_lef $lef
}
read_def [input EXTRACT_DEF]

# Set the cut resistances in ohms, then extract with the nominal model of the rules
if {[info exists ::env(EXTRACT_CUTS)]} {
  foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [input EXTRACT_RULES]
write_spef [input EXTRACT_SPEF]
puts "\[extract\] wrote [input EXTRACT_SPEF]"
