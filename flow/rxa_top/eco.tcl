# rxa_top ECO

# Worst setup and hold slack over some scenes
proc scene_slack {scenes} {
  set worst {max 1e30 min 1e30}
  foreach scene $scenes {
    foreach delay {max min} {
      set path_ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $path_ends] > 0} {
        set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
        dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
      }
    }
  }
  return $worst
}

# Repair setup and hold left on the extracted routes in function mode, and reroute what
# moved. Setup is mended to 0.50 ns, the margin that once covered the 0.49 ns by which
# the router's own extraction read a long carry chain into the bank readers faster than
# the sign-off. The extraction now follows the sign-off's, and the margin stays so that
# the tops keep the setup slack that they had.
set func_setup_margin 0.50
proc mend_function_mode {} {
  set func_slack [scene_slack {slow fast}]
  if {[dict get $func_slack max] < $::func_setup_margin || [dict get $func_slack min] < $::hold_margin} {
    eco_begin
    repair_timing -setup -setup_margin $::func_setup_margin
    repair_hold $::hold_margin
    eco_end
    extract_routed
  } else {
    flow_log "ECO: routed timing is met in function mode, nothing to mend"
  }
}
mend_function_mode

# Time shift mode on scenes of its own beside function mode. The stages
# before repair function mode alone.
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [concat [list [cell_lib $corner]] [macro_libs_at $corner]]
}
read_sdc -mode shift [string map {.func.sdc .shift.sdc} [flow_env SDC_FILE]]
source $::platform_dir/setRC.tcl
extract_routed

# Mend what shift mode alone sees, and the loads that the new cells put on the
# partitions' pins. The margins cover the sign-off's extraction: the hold margin
# is that of the earlier repairs, and the setup margin covers the long routes
# from the partitions' chain ends to the east edge, which the sign-off read
# 0.56 ns slower than this estimate.
set shift_setup_margin 0.60
report_corner_slack [file join $reports eco_shift_slack_before.rpt]

# Repair always, since the sign-off's extraction read the partitions' long
# outputs to cfg_port up to 13% above this one. repair_design keeps that
# margin on capacitance and on slew.
set cap_margin 20
set slew_margin 20
lassign [report_cell_use [file join $reports cells_before_shift_eco.rpt]] cells_before area_before
eco_begin
repair_timing -setup -setup_margin $shift_setup_margin
repair_hold $shift_hold_margin -max_buffer_percent [expr {100 * $hold_area_limit}]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
eco_end
extract_routed
lassign [report_cell_use [file join $reports cells_after_shift_eco.rpt]] cells_after area_after
flow_log [format "ECO in shift mode: %d cells, %.0f um2, %.2f%% of cell area" \
  [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}] \
  [expr {100.0 * ($area_after - $area_before) / $area_after}]]

# Mend the slew and load that legalization left behind. A repair buffer that
# found no free place near its net was moved 178 um, and its net then missed
# the slew limit at sign-off by 0.09 ns. A second round sees the moved cells on
# their new routes.
lassign [report_cell_use [file join $reports cells_before_final_eco.rpt]] cells_before area_before
eco_begin
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
eco_end
extract_routed
lassign [report_cell_use [file join $reports cells_after_final_eco.rpt]] cells_after area_after
flow_log [format "ECO after legalization: %d cells, %d slew and %d capacitance violations left" \
  [expr {$cells_after - $cells_before}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Time function mode again. The shift round reroutes some 550 nets, and on one
# layout it took a net of the reference time's carry chain, from the north
# edge down to carrier 1's bank readers, from 85 to 203 fF. The path into
# read_enable lost 1.0 ns of setup, and no later step timed function mode.
set_mode func
mend_function_mode
