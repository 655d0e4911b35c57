# Top-level pins

# Place receive pins straight below their partition pins
foreach partition $partitions {
  regexp {u_carrier(\d)} [$partition getName] -> carrier
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rx_* $pin]} {
      continue
    }
    set port [regsub {^rx_} $pin "rx${carrier}_"]
    set box [$iterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer $signal_pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
  }
}

# Place the output bus north, each lane above its column
proc column_span {carrier from to} {
  set left [expr {[dict get $::column_x $carrier]}]
  return [list [expr {$left + $from * $::partition_width}] [expr {$left + $to * $::partition_width}]]
}
proc lane {carrier} {
  set bits {}
  foreach bit [ports out_data] {
    regexp {\[(\d+)\]} $bit -> index
    if {$index / 32 == $carrier} {
      lappend bits $bit
    }
  }
  return $bits
}
set north $signal_pin_layer_vertical
place_pin_row [ports cfg_in_data cfg_in_valid cfg_in_ready] north $north {*}[column_span 0 0.05 0.45]
place_pin_row [lane 0] north $north {*}[column_span 0 0.55 0.95]
place_pin_row [lane 1] north $north {*}[column_span 1 0.05 0.45]
place_pin_row [lrange [ports out_timestamp] 0 23] north $north {*}[column_span 1 0.55 0.95]
place_pin_row [ports out_valid out_ready rst_n clk_ref clk_div4_out out_frame] north $north \
  [expr {$middle_x - 60}] [expr {$middle_x + 60}]
place_pin_row [lrange [ports out_timestamp] 24 47] north $north {*}[column_span 2 0.05 0.45]
place_pin_row [lane 2] north $north {*}[column_span 2 0.55 0.95]
place_pin_row [lane 3] north $north {*}[column_span 3 0.05 0.45]
place_pin_row [ports cfg_out_data cfg_out_valid cfg_out_ready] north $north {*}[column_span 3 0.55 0.95]

# Place frame sync west along the north strip, and the scan inputs west and scan outputs east
# from the core's south edge
set side $signal_pin_layer_horizontal
place_pin_row [ports frame_sync] west $side $north_strip_lly $core_ury
place_pin_row [ports scan_mode scan_en scan_in] west $side $core_lly $scan_pin_top
place_pin_row [ports scan_out] east $side $core_lly $scan_pin_top
