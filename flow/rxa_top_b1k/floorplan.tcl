# rxa_top_b1k floorplan

# Find the partitions and banks
set partitions [instances_of $partition_master]
set banks [instances_of $frame_bank_master]
if {[llength $partitions] != 4 || [llength $banks] != 4} {
  error "expected 4 partitions and 4 frame banks, found [llength $partitions] and [llength $banks]"
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]

# Fit the columns into the outline, the north strip taking the rest
set cell_area [standard_cell_area]
set bank_area [expr {4 * [master_area $frame_bank_master]}]
set column_pitch [expr {$partition_width + $partition_channel}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_width - (4 * $partition_width + 3 * $partition_channel)) > 0.005} {
  error [format "core %.2f um wide does not hold four partitions of %.2f um with %.2f um channels" \
    $core_width $partition_width $partition_channel]
}
set port_band [expr {$port_row_count * $row_height + $port_band_gap}]
set column_height [expr {$port_band + $partition_height + $partition_gap + $bank_height}]
if {$core_height < $column_height + $minimum_north_strip} {
  error [format "core %.2f um tall leaves no %.2f um north strip above the %.2f um columns" \
    $core_height $minimum_north_strip $column_height]
}
flow_log [format "north strip %.2f um" [expr {$core_height - $column_height}]]
set free_area [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
flow_log [format "cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, %.1f%% outside the partitions (target %.0f%%)" \
  $cell_area $bank_area $core_width $core_height [expr {100.0 * ($cell_area + $bank_area) / $free_area}] \
  [expr {100.0 * $target_utilization}]]

# Make the outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks
lassign [core_box] core_llx core_lly core_urx core_ury

# Place partition n above the port band under column n
set partition_y [expr {$core_lly + $port_band}]
set column_x {}
foreach partition $partitions {
  if {![regexp {u_carrier(\d)} [$partition getName] -> carrier]} {
    error "cannot tell the carrier of [$partition getName]"
  }
  set x [expr {$core_llx + $carrier * $column_pitch}]
  place_macro_at $partition $x $partition_y R0
  dict set column_x $carrier $x
}

# Place each carrier's bank above its partition, mirrored so that its pins
# face north toward the frame store and the north strip
set bank_y [snap_up [expr {$partition_y + $partition_height + $partition_gap}] $row_height]
foreach bank $banks {
  if {![regexp {u_store_c(\d)} [$bank getName] -> carrier]} {
    error "cannot tell the carrier of [$bank getName]"
  }
  set x [snap_down [expr {[dict get $column_x $carrier] + ($partition_width - $bank_width) / 2}] $site_width]
  place_macro_at $bank $x $bank_y MX
}

# Cut the rows under the macros and their halos, then give the port band back
# its full rows. The halo would leave it a single row under the partitions.
set row_orients [dict create]
foreach row [[block] getRows] {
  dict set row_orients [format %.2f [to_um [[$row getBBox] yMin]]] [$row getOrient]
  set site [$row getSite]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
remove_rows_within $core_llx $core_lly $core_urx $partition_y
set site_count [expr {round(($core_urx - $core_llx) / $site_width)}]
for {set index 0} {$index < $port_row_count} {incr index} {
  set y [expr {$core_lly + $index * $row_height}]
  odb::dbRow_create [block] port_row_$index $site [to_dbu $core_llx] [to_dbu $y] \
    [dict get $row_orients [format %.2f $y]] HORIZONTAL $site_count [to_dbu $site_width]
}
flow_log [format "port band: %d rows from %.2f um, partitions at %.2f um" $port_row_count $core_lly $partition_y]

# Lay full rows in the gap above the partitions, between the halos, for the
# Gray copies and the fan-out of the partition pins. The cut leaves none there.
set partition_top [expr {$partition_y + $partition_height}]
set fanout_lly [snap_up [expr {$partition_top + $macro_halo}] $row_height]
remove_rows_within $core_llx $partition_top $core_urx [expr {$bank_y - $macro_halo}]
set fanout_rows 0
for {set y $fanout_lly} {$y + $row_height <= $bank_y - $macro_halo + 1e-3} {set y [expr {$y + $row_height}]} {
  odb::dbRow_create [block] fanout_row_$fanout_rows $site [to_dbu $core_llx] [to_dbu $y] \
    [dict get $row_orients [format %.2f $y]] HORIZONTAL $site_count [to_dbu $site_width]
  incr fanout_rows
}
flow_log [format "fan-out gap: %d rows from %.2f um" $fanout_rows $fanout_lly]

# Keep the gaps between bank columns beside the banks free of cells. Past the
# banks, Metal2 and Metal4 run only in these gaps. The middle gap keeps its
# rows up to the top of the clock_gen region.
set clock_gen_ury [expr {$partition_top + $clock_gen_region_height}]
set gap_rows 0
for {set carrier 0} {$carrier < 3} {incr carrier} {
  set gap_llx [expr {[dict get $column_x $carrier] + ($partition_width + $bank_width) / 2}]
  set gap_urx [expr {[dict get $column_x [expr {$carrier + 1}]] + ($partition_width - $bank_width) / 2}]
  set gap_lly [expr {$carrier == 1 ? $clock_gen_ury : $bank_y - $macro_halo}]
  incr gap_rows [remove_rows_within $gap_llx $gap_lly $gap_urx [expr {$bank_y + $bank_height + $macro_halo}]]
}
flow_log "removed $gap_rows rows in the gaps between bank columns"

# Keep the channels between partitions plain
for {set carrier 0} {$carrier < 3} {incr carrier} {
  set channel_llx [expr {[dict get $column_x $carrier] + $partition_width}]
  remove_rows_within $channel_llx $partition_y \
    [expr {$channel_llx + $partition_channel}] $bank_y
}

# Keep clock_gen in the middle of the die's width, just above the partitions
# in the gap between columns 1 and 2
set clock_gen_cells {}
foreach inst [[block] getInsts] {
  if {[string match $clock_gen_pattern [$inst getName]]} {
    lappend clock_gen_cells $inst
  }
}
set middle_x [expr {($core_llx + $core_urx) / 2}]
if {[llength $clock_gen_cells] == 0} {
  flow_log "no cells match $clock_gen_pattern, so clock_gen has no region"
} else {
  set half_width [expr {($column_pitch - $bank_width) / 2 - $macro_halo}]
  set region [odb::dbRegion_create [block] clock_gen]
  odb::dbBox_create $region [to_dbu [expr {$middle_x - $half_width}]] [to_dbu $partition_top] \
    [to_dbu [expr {$middle_x + $half_width}]] [to_dbu $clock_gen_ury]
  foreach inst $clock_gen_cells {
    $region addInst $inst
  }
  flow_log "clock_gen: [llength $clock_gen_cells] cells in a region above the middle of the partitions"
}

# Keep the north strip's units and the frame stores' cells above the banks,
# less the rows along the north edge, which the port buffers take. The Gray
# copies, which must stay at the partition pins, are left out of it.
set hub_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $hub_patterns {
    if {[string match $pattern $name] && ![string match $hub_exception $name]} {
      lappend hub_cells $inst
      break
    }
  }
}
set hub_lly [expr {$bank_y + $bank_height + $macro_halo}]
set hub_ury [expr {$core_ury - $port_band_height}]
set region [odb::dbRegion_create [block] north_hubs]
odb::dbBox_create $region [to_dbu $core_llx] [to_dbu $hub_lly] [to_dbu $core_urx] [to_dbu $hub_ury]
foreach inst $hub_cells {
  $region addInst $inst
}
flow_log [format "north hubs: %d cells in a region from %.2f to %.2f um" \
  [llength $hub_cells] $hub_lly $hub_ury]

# Place the pins, frame sync along the north strip and the scan pins up to
# the middle of the banks
set north_strip_lly [expr {$bank_y + $bank_height + $macro_halo}]
set scan_pin_top [expr {$bank_y + $bank_height / 2}]
source $::env(FLOW_DIR)/rxa_top/pins.tcl

# Connect supplies and build the grid
source $::env(FLOW_DIR)/rxa_top/power.tcl
