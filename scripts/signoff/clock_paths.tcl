# Clock arrivals and ratio crossings of the flat design

set reference_family {clk_ref clk_div2 clk_div4}
set clock_gate_cells {sg13g2_*lgcp_*}
set gate_ends_left_out [dict create]

# Clock edge times of each clock, in ns
proc edge_times {clock_name} {
  set clock [get_clocks $clock_name]
  lassign [$clock waveform] rise fall
  return [list [sta::time_sta_ui $rise] [sta::time_sta_ui $fall]]
}

# {clock {early late}} at a pin, as latency from the clock's own edge: the pin's rising
# transition, or its falling one at a latch's GATE_N. A pin that takes the inverted clock
# counts from the falling edge.
proc pin_latencies {pin corner} {
  set key "[get_full_name $pin] $corner"
  if {[info exists ::latency_cache($key)]} {
    return $::latency_cache($key)
  }
  # Take the pin's own active transition from the line of the clock edge that gives it, so
  # that a register on the inverted clock counts from the falling edge of the clock
  set falling_pin [expr {[get_property $pin lib_pin_name] eq "GATE_N"}]
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
        early late fall_early fall_late]} {
      fail_run "unread arrival line at [get_full_name $pin]: $line"
    }
    if {$falling_pin} {
      set early $fall_early
      set late $fall_late
    }
    if {$early eq "---" || [dict exists $found $clock]} {
      continue
    }
    lassign [edge_times $clock] rise fall
    set offset [expr {$edge eq "^" ? $rise : $fall}]
    dict set found $clock [list [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  set ::latency_cache($key) $found
  return $found
}

# Clock pin of the register behind a path's start or end pin
proc register_clock_pin {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

# Register group of a pin: instance path without bit indices and register suffix, with
# the carrier and bank numbers folded (u_bank_c0_1 and the derivative's u_store_c0 alike)
proc register_group {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $name {} name
  regsub -all {\\} $name {} name
  regsub -all {\[\d+\]} $name {} name
  set parts [split $name /]
  set folded {}
  foreach part [lrange $parts 0 end-1] {
    regsub {^u_carrier\d+$} $part {u_carrier*} part
    regsub -all {_c\d+_\d+$} $part {_c*_*} part
    regsub {_c\d+$} $part {_c*} part
    lappend folded $part
  }
  lappend folded [lindex $parts end]
  return [join $folded /]
}

# Every path end of a crossing: {launch_group capture_group slack skew difference}.
# The skew is the late arrival of one register's clock against the early arrival of the
# other after common-path removal, and the difference is capture minus launch, both as
# the check times them.
proc crossing_ends {from to delay corner {with_gates 0}} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    # Leave out the scan inputs, whose paths carry data only while shifting
    if {![$path_end is_check] || [get_property [$path_end pin] lib_pin_name] in {SCD SCE}} {
      continue
    }
    # Leave out the enables of clock gates unless asked for: their clock pins lead
    # their registers by design, and the clock-gating checks hold them
    if {!$with_gates && [string match $::clock_gate_cells [get_property [get_cells -of_objects [$path_end pin]] ref_name]]} {
      dict incr ::gate_ends_left_out "$from $to $delay"
      continue
    }
    set start_pin [register_clock_pin [$path_end startpoint]]
    set end_pin [register_clock_pin [$path_end pin]]
    if {$start_pin eq "" || $end_pin eq ""} {
      continue
    }
    set launch [pin_latencies $start_pin $corner]
    if {![dict exists $launch $from]} {
      # A two-port SRAM has a clock pin for each port: take the one on this clock
      foreach other [get_pins -of_objects [get_cells -of_objects $start_pin]] {
        if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
          set other_launch [pin_latencies $other $corner]
          if {[dict exists $other_launch $from]} {
            set start_pin $other
            set launch $other_launch
            break
          }
        }
      }
    }
    if {![dict exists $launch $from]} {
      fail_run "no $from arrival at [get_full_name $start_pin]"
    }
    lassign [dict get $launch $from] launch_early launch_late
    # The timer gives the common-path credit with the sign that it takes in the
    # required time: positive at setup and negative at hold. Adding it removes the
    # pessimism in both checks.
    set capture [expr {[sta::time_sta_ui [$path_end target_clk_delay]]}]
    set crpr [sta::time_sta_ui [$path_end check_crpr]]
    if {$delay eq "max"} {
      set difference [expr {$capture + $crpr - $launch_late}]
    } else {
      set difference [expr {$capture + $crpr - $launch_early}]
    }
    lappend ends [list [register_group $start_pin] [register_group $end_pin] \
      [sta::time_sta_ui [$path_end slack]] [expr {abs($difference)}] $difference]
  }
  return $ends
}
