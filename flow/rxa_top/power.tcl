# Top-level power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, TopMetal1 straps and TopMetal2 power straps as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $power_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer $power_layer -width $power_width \
  -pitch $power_pitch -offset $power_offset

# Run a VDD strap up each channel between partitions. The partitions cut the
# TopMetal1 straps, so only a strap in a channel joins the TopMetal2 straps
# over the partitions to the grid above, and at this pitch only VSS lands in one.
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -nets VDD \
  -pitch $column_pitch -offset [expr {$partition_width + $partition_channel / 2}] -number_of_straps 3
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core_grid -layers [list $strap_layer $power_layer]

# Cross each bank's Metal4 supply pins with Metal5 straps
define_pdn_grid -name bank_grid -macro -cells $frame_bank_master -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers [list Metal5 $strap_layer]

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition_grid -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers [list $strap_layer $power_layer]
pdngen
