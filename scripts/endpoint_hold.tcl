# Hold slack of every top-level endpoint near failing, in one mode at one corner, on the
# flat design or in the flow's own view of a top's routed database
#
#   ENDPOINT_VIEW    flat (default): the flat design of scripts/signoff/flat_design.tcl,
#                    with FLAT_MODE and one corner in FLAT_CORNERS
#                    top: the stage ENDPOINT_STAGE (default final) of RESULTS_DIR, the
#                    partitions by their timing views in CARRIER_VIEWS, extracted as the
#                    ECO stage extracts it, in ENDPOINT_MODE (func or shift) at
#                    ENDPOINT_CORNER, with both corners loaded as the ECO loads them
#   ENDPOINT_LEVEL   the top's level in the top view (default rxa_top)
#   ENDPOINT_WINDOW  endpoints with less hold slack than this, in ns (default 0.25)
#   ENDPOINT_FILE    output: one line per endpoint pin, its slack in ns

proc endpoint_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $default
}

set view [endpoint_env ENDPOINT_VIEW flat]
set window [endpoint_env ENDPOINT_WINDOW 0.25]
set out_file [endpoint_env ENDPOINT_FILE]
if {$view eq "flat"} {
  source [file join [file dirname [info script]] signoff flat_design.tcl]
  set corners [input FLAT_CORNERS]
  if {[llength $corners] != 1} {
    fail_run "the flat view takes one corner in FLAT_CORNERS, not '$corners'"
  }
  set mode [input FLAT_MODE]
  set scene $corners
} elseif {$view eq "top"} {
  proc fail_run {message} {
    puts "FAIL  $message"
    exit 1
  }
  proc note {message} {
    puts "\[endpoints\] $message"
    flush stdout
  }
  set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] .. flow]]
  source $::env(FLOW_DIR)/lib/common.tcl
  source $::env(FLOW_DIR)/[endpoint_env ENDPOINT_LEVEL rxa_top]/setup.tcl
  set mode [endpoint_env ENDPOINT_MODE]
  set corner [endpoint_env ENDPOINT_CORNER]
  set stage [endpoint_env ENDPOINT_STAGE final]
  load_stage_corners $stage {slow fast}
  set_mode func
  read_built_constraints
  if {$mode eq "shift"} {
    # Shift mode on scenes of its own beside function mode, as the ECO times it
    set_mode shift
    foreach scene_corner {slow fast} {
      define_scene shift_$scene_corner -mode shift \
        -liberty [concat [list [cell_lib $scene_corner]] [macro_libs_at $scene_corner]]
    }
    read_sdc -mode shift [string map {.func.sdc .shift.sdc} [flow_env SDC_FILE]]
    source $::platform_dir/setRC.tcl
    set scene shift_$corner
  } elseif {$mode eq "func"} {
    set scene $corner
  } else {
    fail_run "ENDPOINT_MODE is func or shift, not '$mode'"
  }
  extract_routed
  note "$stage.odb of [flow_env RESULTS_DIR], $mode mode at $corner (scene $scene)"
} else {
  puts "FAIL  ENDPOINT_VIEW is flat or top, not '$view'"
  exit 1
}

# Endpoints of the top alone: none inside a partition, and no partition input pin
set path_ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $window -sort_by_slack]
set channel [open $out_file w]
puts $channel "# endpoint hold slack (ns), $view view, $mode mode, scene $scene, window $window ns"
set count 0
foreach path_end $path_ends {
  set pin [get_full_name [[$path_end vertex] pin]]
  if {[string match u_carrier* $pin]} {
    continue
  }
  puts $channel [format "%s %.4f" $pin [sta::time_sta_ui [$path_end slack]]]
  incr count
}
close $channel
if {$count == 0} {
  fail_run "no top endpoint within $window ns of failing hold in scene $scene"
}
puts "PASS  $count top endpoints within $window ns of failing hold, $view view, $mode mode, scene $scene, in $out_file"
