# Paths through the top's hold buffers

set view [expr {[info exists ::env(HOLD_VIEW)] ? $::env(HOLD_VIEW) : "flat"}]
if {$view eq "flat"} {
  source [file join [file dirname [info script]] signoff flat_design.tcl]
} else {
  # Load the top's routed database as the flow's stages do, the partitions by their
  # timing views, and extract it afresh
  proc fail_run {message} {
    puts "FAIL  $message"
    exit 1
  }
  proc note {message} {
    puts "\[top\] $message"
    flush stdout
  }
  set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] .. flow]]
  source $::env(FLOW_DIR)/lib/common.tcl
  source $::env(FLOW_DIR)/rxa_top/setup.tcl
  set mode func
  set corners {slow fast}
  set stage [flow_env HOLD_STAGE final]
  load_stage_corners $stage $corners
  read_built_constraints
  # Time a stage on the wires that the flow's repair saw there
  switch $stage {
    final - 9_eco - 8_detail_route { extract_routed }
    7_global_route { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
  }
  note "$stage.odb of [flow_env RESULTS_DIR] with the partition views of [flow_env CARRIER_VIEWS]"
}
if {![info exists ::env(HOLD_PATHS)]} {
  fail_run "HOLD_PATHS is not set"
}
set paths_file $::env(HOLD_PATHS)

# Hold buffers as the own area check counts them, at the top level only
set hold_cells {}
foreach cell [get_cells -quiet *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {(^|/)hold\d+$} $name] || [string match sg13g2_dlygate* $master]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells] == 0} {
  fail_run "no hold buffers at the top"
}
note "[llength $hold_cells] hold buffers at the top"

# Label each register by the clock cell that it hangs behind: a clock gate, a bank's
# launch or macro mux, the capture buffer's muxes, or none of them
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set branch [dict create]
set branch_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
lappend branch_cells {*}[get_cells -quiet -hierarchical *clk_mux/u_cell]
foreach cell $branch_cells {
  set name [get_full_name $cell]
  if {$name eq "u_clock_gen/u_ref_root/u_cell"} {
    continue
  }
  set output [expr {[string match sg13g2_slgcp* [get_property $cell ref_name]] ? "GCLK" : "X"}]
  foreach pin [get_fanout -from [get_pins $name/$output] -flat -levels 16] {
    set pin_name [get_full_name $pin]
    if {[dict exists $register_clocks $pin_name] && ![dict exists $branch [file dirname $pin_name]]} {
      dict set branch [file dirname $pin_name] $name
    }
  }
}
note "[dict size $branch] registers behind [llength $branch_cells] clock gates and muxes"

proc branch_of {pin} {
  set inst [file dirname $pin]
  if {[dict exists $::branch $inst]} {
    return [dict get $::branch $inst]
  }
  return free
}

proc ns {time} {
  return [format %.4f [sta::time_sta_ui $time]]
}

set hold_uncertainty 0.050

# Worst path through each buffer at each corner, with the delay of the hold
# buffers on it, which the slack without them leaves out
set is_hold [dict create]
foreach cell $hold_cells {
  dict set is_hold [get_full_name $cell] 1
}
set channel [open $paths_file w]
puts $channel [join {cell master mode corner slack hold_delay slack_without hold_on_path startpoint endpoint
  launch_clock capture_clock capture_latency skew crpr launch_branch capture_branch} \t]
set count 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  foreach corner $corners {
    set path_ends [find_timing_paths -path_delay min -scenes $corner -through [get_pins $name/X] \
      -group_path_count 1]
    if {[llength $path_ends] == 0} {
      puts $channel [join [list $name [get_property $cell ref_name] $mode $corner none] \t]
      continue
    }
    set path_end [lindex $path_ends 0]
    set points [$path_end points]
    set hold_delay 0.0
    set on_path 0
    set previous {}
    foreach point $points {
      set pin_name [get_full_name [$point pin]]
      set inst [file dirname $pin_name]
      if {[dict exists $is_hold $inst] && [string match */X $pin_name] && $previous ne ""} {
        set hold_delay [expr {$hold_delay + [sta::time_sta_ui [$point arrival]] - $previous}]
        incr on_path
      }
      set previous [expr {[dict exists $is_hold $inst] && [string match */A $pin_name] ? \
        [sta::time_sta_ui [$point arrival]] : ""}]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set start_pin [get_full_name [[lindex $points 0] pin]]
    set end_pin [get_full_name [[$path_end vertex] pin]]
    set launch_clock [$path_end startpoint_clock]
    set capture_clock [$path_end target_clk]
    # Capture less launch clock arrival: the timer's skew holds the uncertainty and the
    # common-path credit, which are taken out again
    set skew [expr {-[sta::time_sta_ui [$path_end clk_skew]] - $hold_uncertainty \
      - [sta::time_sta_ui [$path_end check_crpr]]}]
    puts $channel [join [list $name [get_property $cell ref_name] $mode $corner [format %.4f $slack] \
      [format %.4f $hold_delay] [format %.4f [expr {$slack - $hold_delay}]] $on_path $start_pin $end_pin \
      [expr {$launch_clock eq "NULL" ? "none" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}] \
      [ns [$path_end target_clk_delay]] [format %.4f $skew] [ns [$path_end check_crpr]] \
      [branch_of $start_pin] [branch_of $end_pin]] \t]
  }
  if {[incr count] % 250 == 0} {
    note "$count of [llength $hold_cells] buffers"
  }
}
close $channel
note "wrote $paths_file"
puts "PASS  hold buffer paths in $mode, $view view: [llength $hold_cells] buffers"
