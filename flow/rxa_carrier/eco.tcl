# rxa_carrier ECO

# Repair setup and hold left on the extracted routes, and reroute what moved
if {[worst_slack_of max] < 0 || [worst_slack_of min] < $eco_hold_margin} {
  eco_begin
  repair_timing -setup
  repair_hold $eco_hold_margin
  eco_end
  extract_routed
} else {
  flow_log "ECO: routed timing is met, nothing to mend"
}

# Hold paths between two clock pins to the function-mode pin tolerance. The
# top places each pin by the latency that the views give it, so the views'
# latency difference and the top's balance come off these paths' hold.
set func_pins {clk_ref clk_div2 clk_div4}
foreach from $func_pins {
  foreach to $func_pins {
    if {$from ne $to} {
      set_clock_uncertainty -hold [expr {0.050 + $func_pin_tolerance}] \
        -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
report_corner_slack [file join $reports eco_func_pins_before.rpt]
if {[worst_slack_of min] < 0} {
  lassign [report_cell_use [file join $reports cells_before_pin_eco.rpt]] cells_before area_before
  eco_begin
  repair_hold 0.0
  eco_end
  extract_routed
  lassign [report_cell_use [file join $reports cells_after_pin_eco.rpt]] cells_after area_after
  flow_log [format "ECO between clock pins: %d cells, %.0f um2" \
    [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}]]
} else {
  flow_log "ECO: paths between clock pins hold the tolerance, nothing to mend"
}
report_corner_slack [file join $reports eco_func_pins_after.rpt]

# Time shift mode on scenes of its own, with the test clock split into one
# clock a pin, so that a path between pins carries the top's tolerance
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [concat [list [cell_lib $corner]] [macro_libs_at $corner]]
}
set sdc_file [string map {.func.sdc .shift.sdc} [flow_env SDC_FILE]]
set source [open $sdc_file]
set sdc [read $source]
close $source
set pin_clocks {scan_clk scan_clk_div2 scan_clk_div4}
set one_clock {create_clock -name scan_clk -period 40.0 [get_ports {clk_ref clk_div2 clk_div4}]}
set split_clocks [join [list \
  {create_clock -name scan_clk -period 40.0 [get_ports clk_ref]} \
  {create_clock -name scan_clk_div2 -period 40.0 [get_ports clk_div2]} \
  {create_clock -name scan_clk_div4 -period 40.0 [get_ports clk_div4]}] "\n"]
if {[string first $one_clock $sdc] < 0} {
  error "$sdc_file has no line '$one_clock'"
}
set sdc [string map [list $one_clock $split_clocks {[get_clocks scan_clk]} "\[get_clocks {$pin_clocks}\]"] $sdc]
set hold_uncertainty 0.050
if {[string first "set_clock_uncertainty -hold $hold_uncertainty" $sdc] < 0} {
  error "$sdc_file gives the test clock no hold uncertainty of $hold_uncertainty ns"
}
foreach from $pin_clocks {
  foreach to $pin_clocks {
    if {$from ne $to} {
      append sdc "\nset_clock_uncertainty -hold [expr {$hold_uncertainty + $shift_pin_tolerance}]\
        -from \[get_clocks $from\] -to \[get_clocks $to\]"
    }
  }
}
set split_sdc [file join $reports shift_split_clocks.sdc]
set channel [open $split_sdc w]
puts $channel "# Written by the ECO stage from [file tail $sdc_file]: the test clock split into one clock a pin"
puts $channel $sdc
close $channel
read_sdc -mode shift $split_sdc
flow_log "shift mode: clocks $pin_clocks, [format %.3f $shift_pin_tolerance] ns more hold between pins"
source $::platform_dir/setRC.tcl
extract_routed
report_corner_slack [file join $reports eco_shift_slack_before.rpt]

if {[worst_slack_of min] < $eco_hold_margin} {
  lassign [report_cell_use [file join $reports cells_before_shift_eco.rpt]] cells_before area_before
  eco_begin
  repair_hold $eco_hold_margin -max_buffer_percent [expr {100 * $hold_area_limit}]
  eco_end
  extract_routed
  lassign [report_cell_use [file join $reports cells_after_shift_eco.rpt]] cells_after area_after
  flow_log [format "ECO in shift mode: %d cells, %.0f um2, %.2f%% of cell area" \
    [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}] \
    [expr {100.0 * ($area_after - $area_before) / $area_after}]]
} else {
  flow_log "ECO: shift mode is met with the pins' tolerance, nothing to mend"
}
