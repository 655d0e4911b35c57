# rxa_top_b1k clock trees

# Build the trees as the top does. Its bank procedures find the four wrappers by
# their clock muxes as they find the sixteen.
source $::env(FLOW_DIR)/rxa_top/clock.tcl

# Delay each frame store's read and lane gates together until its lane
# registers take clk_ref lane_gate_lag after out_stage's skid registers take
# clk_div4. The lane registers stand beside the skid registers that load their
# words, with almost no wire between them, and in shift mode the clk_div4 tree
# takes the test clock some 0.1 ns later than in function mode, behind the
# divided roots' test delay. The read gate takes the same buffers because the
# scan chains hop both ways between read and lane registers. Buffers are added
# until the lag is reached, never to the nearest step: a store left 0.035 ns
# short took 30 hold buffers on its skid registers in shift mode.
proc delay_read_gates {} {
  estimate_parasitics -placement
  set target [expr {[mean_pin_arrival u_out_stage/skid_data*/CLK] + $::lane_gate_lag}]
  foreach store [lsort [lmap gate [get_cells u_store_c*/u_lane_gate/u_cell] {lindex [split [get_full_name $gate] /] 0}]] {
    set arrival [mean_pin_arrival $store/sample*/CLK]
    set early [expr {$target - $arrival}]
    set added 0
    while {$target - $arrival > 0 && $added < 6} {
      foreach gate {u_read_gate u_lane_gate} {
        set cell $store/$gate/u_cell
        set location [[[block] findInst $cell] getLocation]
        insert_buffer -buffer_cell $::lane_gate_buffer -load_pins [get_pins $cell/CLK] \
          -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
          -buffer_name ${store}_${gate}_delay -net_name ${store}_${gate}_delayed
        lassign [net_driver [[[[block] findInst $cell] findITerm CLK] getNet]] kind delay_pin
        [$delay_pin getInst] setDoNotTouch 1
      }
      incr added
      estimate_parasitics -placement
      set arrival [mean_pin_arrival $store/sample*/CLK]
    }
    flow_log [format "%s: lane registers %.3f ns ahead of the target, %d delay buffers at each gate, %.3f ns after them" \
      $store $early $added [expr {$target - $arrival}]]
  }
}

# Run it after the test clocks are balanced, which moves the clk_div4 tree
rename balance_test_clocks balance_top_test_clocks
proc balance_test_clocks {} {
  balance_top_test_clocks
  delay_read_gates
}
