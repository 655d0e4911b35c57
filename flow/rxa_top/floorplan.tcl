# rxa_top floorplan

# Find the partitions and banks
set partitions [instances_of $partition_master]
set banks [instances_of $frame_bank_master]
if {[llength $partitions] != 4 || [llength $banks] != 16} {
  error "expected 4 partitions and 16 frame banks, found [llength $partitions] and [llength $banks]"
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]

# Fit the columns into the outline, the north strip taking the rest.
# Taller bank channels instead spread the writers and read registers away
# from the bank pins, which cost clk_ref slack and routing at placement.
set cell_area [standard_cell_area]
set bank_area [expr {16 * [master_area $frame_bank_master]}]
set column_pitch [expr {$partition_width + $partition_channel}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_width - (4 * $partition_width + 3 * $partition_channel)) > 0.005} {
  error [format "core %.2f um wide does not hold four partitions of %.2f um with %.2f um channels" \
    $core_width $partition_width $partition_channel]
}
set port_band [expr {$port_row_count * $row_height + $port_band_gap}]
set column_height [expr {$port_band + $partition_height + $partition_gap + 4 * $bank_height \
  + 2 * $bank_channel + $bank_back_gap + $north_gap}]
if {$core_height < $column_height + $minimum_north_strip} {
  error [format "core %.2f um tall leaves no %.2f um north strip above the %.2f um columns" \
    $core_height $minimum_north_strip $column_height]
}
flow_log [format "bank channels %.2f um, north strip %.2f um" \
  $bank_channel [expr {$core_height - $column_height}]]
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

# Stack each carrier's banks above its partition. Banks 0 and 2 are
# mirrored so that each pair faces across its logic channel.
set bank_y0 [snap_up [expr {$partition_y + $partition_height + $partition_gap}] $row_height]
set bank_y1 [expr {$bank_y0 + $bank_height + $bank_channel}]
set bank_y2 [snap_up [expr {$bank_y1 + $bank_height + $bank_back_gap}] $row_height]
set bank_y3 [expr {$bank_y2 + $bank_height + $bank_channel}]
set bank_rows [list $bank_y0 MX $bank_y1 R0 $bank_y2 MX $bank_y3 R0]
foreach bank $banks {
  if {![regexp {u_bank_c(\d)_(\d)} [$bank getName] -> carrier index]} {
    error "cannot tell the carrier and bank of [$bank getName]"
  }
  set x [snap_down [expr {[dict get $column_x $carrier] + ($partition_width - $bank_width) / 2}] $site_width]
  place_macro_at $bank $x [lindex $bank_rows [expr {2 * $index}]] [lindex $bank_rows [expr {2 * $index + 1}]]
}

# Cut the rows under the macros and their halos, then give the port band back
# its full rows. The halo would leave it a single row under the partitions.
set band_orients [dict create]
foreach row [[block] getRows] {
  set y [to_um [[$row getBBox] yMin]]
  if {$y < $partition_y - 1e-3} {
    dict set band_orients [format %.2f $y] [$row getOrient]
    set site [$row getSite]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
remove_rows_within $core_llx $core_lly $core_urx $partition_y
set site_count [expr {round(($core_urx - $core_llx) / $site_width)}]
for {set index 0} {$index < $port_row_count} {incr index} {
  set y [expr {$core_lly + $index * $row_height}]
  odb::dbRow_create [block] port_row_$index $site [to_dbu $core_llx] [to_dbu $y] \
    [dict get $band_orients [format %.2f $y]] HORIZONTAL $site_count [to_dbu $site_width]
}
flow_log [format "port band: %d rows from %.2f um, partitions at %.2f um" $port_row_count $core_lly $partition_y]

# Keep the gaps between bank columns beside the banks free of cells. Past the
# banks, Metal2 and Metal4 run only in these gaps, and cells there take their
# tracks. The clock_gen region beside bank 0 in the middle gap keeps its rows.
set gap_rows 0
for {set carrier 0} {$carrier < 3} {incr carrier} {
  set gap_llx [expr {[dict get $column_x $carrier] + ($partition_width + $bank_width) / 2}]
  set gap_urx [expr {[dict get $column_x [expr {$carrier + 1}]] + ($partition_width - $bank_width) / 2}]
  foreach {bank_y orient} $bank_rows {
    if {$carrier == 1 && $bank_y == $bank_y0} {
      continue
    }
    incr gap_rows [remove_rows_within $gap_llx [expr {$bank_y - $macro_halo}] \
      $gap_urx [expr {$bank_y + $bank_height + $macro_halo}]]
  }
}
flow_log "removed $gap_rows rows in the gaps between bank columns"

# Keep the channels between partitions plain
for {set carrier 0} {$carrier < 3} {incr carrier} {
  set channel_llx [expr {[dict get $column_x $carrier] + $partition_width}]
  remove_rows_within $channel_llx $partition_y \
    [expr {$channel_llx + $partition_channel}] $bank_y0
}

# Keep clock_gen in the middle of the die, between columns 1 and 2
set clock_gen_cells {}
foreach inst [[block] getInsts] {
  if {[string match $clock_gen_pattern [$inst getName]]} {
    lappend clock_gen_cells $inst
  }
}
set middle_x [expr {($core_llx + $core_urx) / 2}]
set middle_y [expr {($core_lly + $core_ury) / 2}]
if {[llength $clock_gen_cells] == 0} {
  flow_log "no cells match $clock_gen_pattern, so clock_gen has no region"
} else {
  set half_width [expr {($column_pitch - $bank_width) / 2 - $macro_halo}]
  set half_height [expr {$clock_gen_region_height / 2}]
  set region [odb::dbRegion_create [block] clock_gen]
  odb::dbBox_create $region [to_dbu [expr {$middle_x - $half_width}]] \
    [to_dbu [expr {$middle_y - $half_height}]] [to_dbu [expr {$middle_x + $half_width}]] \
    [to_dbu [expr {$middle_y + $half_height}]]
  foreach inst $clock_gen_cells {
    $region addInst $inst
  }
  flow_log "clock_gen: [llength $clock_gen_cells] cells in a region at the middle of the die"
}

# Keep the north strip's units above the top bank row, less the rows along
# the north edge, which the port buffers take. Left free, the placer drew
# cfg_port and align_ctrl down into both channels, and some 300 of their own
# nets then crossed the bank rows. This placer keeps every other cell out of
# a region of any type, so the gray copies, which must stay at the partition
# pins, are left out of it.
set hub_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  foreach pattern $hub_patterns {
    if {[string match $pattern $name] && ![string match $hub_exception $name]} {
      lappend hub_cells $inst
      break
    }
  }
}
set hub_lly [expr {$bank_y3 + $bank_height + $macro_halo}]
set hub_ury [expr {$core_ury - $port_band_height}]
set region [odb::dbRegion_create [block] north_hubs]
odb::dbBox_create $region [to_dbu $core_llx] [to_dbu $hub_lly] [to_dbu $core_urx] [to_dbu $hub_ury]
foreach inst $hub_cells {
  $region addInst $inst
}
flow_log [format "north hubs: %d cells in a region from %.2f to %.2f um" \
  [llength $hub_cells] $hub_lly $hub_ury]

# Place the pins, frame sync along the north strip and the scan pins up to bank 1
set north_strip_lly [expr {$bank_y3 + $bank_height + $north_gap}]
set scan_pin_top $bank_y1
source $::env(FLOW_DIR)/rxa_top/pins.tcl

# Connect supplies and build the grid
source $::env(FLOW_DIR)/rxa_top/power.tcl
