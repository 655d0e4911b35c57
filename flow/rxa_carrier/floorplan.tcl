# rxa_carrier floorplan

# Report the utilization that the netlist gives in the outline
set capture_buffers [instances_of $capture_buffer_master]
if {[llength $capture_buffers] != 1} {
  error "expected one $capture_buffer_master, found [llength $capture_buffers]"
}
set cell_area [standard_cell_area]
set sram_area [master_area $capture_buffer_master]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
flow_log [format "cells %.0f um2, capture buffer %.0f um2, core %.2f x %.2f um, %.1f%% (target %.0f%%)" \
  $cell_area $sram_area $core_width $core_height [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]

# Make the outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
lassign [core_box] core_llx core_lly core_urx core_ury

# Place the capture buffer on the south edge, mirrored so that its pins face north
set capture_buffer [lindex $capture_buffers 0]
place_macro_at $capture_buffer $core_llx $core_lly MX
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place receive pins south, beside the capture buffer
set sram_urx [expr {$core_llx + [to_um [[$capture_buffer getMaster] getWidth]]}]
place_pin_row [ports rx_clk rx_rst_n rx_valid rx_frame rx_data] \
  south $signal_pin_layer_vertical [expr {$sram_urx + $sram_halo}] $core_urx

# Place the rest north, with the clocks in the middle
set middle [expr {$die_width / 2}]
place_pin_row [ports cfg_sel cfg_write cfg_addr cfg_wdata] \
  north $signal_pin_layer_vertical 20 [expr {$middle - 200}]
place_pin_row [ports cfg_rdata] \
  north $signal_pin_layer_vertical [expr {$middle - 200}] [expr {$middle - 70}]
place_pin_row [ports ref_time_gray] \
  north $signal_pin_layer_vertical [expr {$middle - 70}] [expr {$middle - 20}]
place_pin_row [ports rst_ref_n clk_ref clk_div2 clk_div4 rst_div2_n rst_div4_n] \
  north $signal_pin_layer_vertical [expr {$middle - 15}] [expr {$middle + 15}]
place_pin_row [ports smp_valid smp_frame smp_data] \
  north $signal_pin_layer_vertical [expr {$middle + 20}] [expr {$middle + 240}]
place_pin_row [ports scan_mode scan_en scan_in scan_out] \
  north $signal_pin_layer_vertical [expr {$middle + 250}] [expr {$die_width - 20}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, TopMetal1 straps as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# Cross the capture buffer's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells $capture_buffer_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]
pdngen
