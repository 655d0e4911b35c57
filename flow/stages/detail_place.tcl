# Repair and detailed placement

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count [flow_env FLOW_THREADS]

# Load the stitched placement
load_stage 4_scan_stitch
set timed [read_constraints]
read_repair_targets
set_dont_use $dont_use_cells
set_routing_adjustments

# Share the tie nets out over tie cells for a few neighbouring loads each
if {[info exists tie_group_size]} {
  share_tie_cells $tie_masters $tie_group_size $tie_group_pitch
}

# Put a buffer at every port that switches, outputs with the level's own cell if it names one
buffer_ports -inputs
if {[info exists output_port_buffer]} {
  buffer_ports -outputs -buffer_cell $output_port_buffer

  # Keep later repairs from sizing these buffers back down
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $output_port_buffer && [string match output* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
} else {
  buffer_ports -outputs
}

# Give the ports that the level names a delay cell in place of the buffer, kept
# from later repairs
if {[info exists delayed_input_ports]} {
  set delayed 0
  foreach pattern $delayed_input_ports {
    foreach bterm [[block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]]} {
          $inst swapMaster [[ord::get_db] findMaster $delayed_input_cell]
          $inst setDoNotTouch 1
          incr delayed
        }
      }
    }
  }
  flow_log "$delayed input port buffers swapped to $delayed_input_cell"
}

# Give the output ports that the level names a delay cell in place of the
# buffer, kept from later repairs
if {[info exists delayed_output_ports]} {
  set delayed 0
  foreach pattern $delayed_output_ports {
    foreach bterm [[block] getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match output* [$inst getName]]} {
          $inst swapMaster [[ord::get_db] findMaster $delayed_output_cell]
          $inst setDoNotTouch 1
          incr delayed
        }
      }
    }
  }
  flow_log "$delayed output port buffers swapped to $delayed_output_cell"
}

# Buffer the ports under case analysis one by one, since buffer_ports leaves them out
foreach port $case_ports {
  insert_buffer -net [[[block] findBTerm $port] getNet] -buffer_cell sg13g2_buf_2 \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Drive the loads of the nets that the level names through trees of buffers
if {[info exists tree_sources]} {
  foreach source $tree_sources {
    buffer_tree [module_output_net $source] $tree_cells $tree_fanout [file tail $source]_tree
  }
}

# Drive the loads of the ports that the level names from their input buffers
# through trees of buffers, which later repairs leave as they are
if {[info exists tree_ports]} {
  foreach port $tree_ports {
    set net [port_buffer_net $port]
    collapse_buffers $net
    buffer_tree $net $tree_cells $tree_fanout ${port}_tree
  }
}

# Bring each clock gate to its registers
place_clock_gates

# Spread the spare clusters over the rows, after the scan chains and ahead of
# repair, which leaves them as they are
insert_spares

# Buffer high fanout nets, scan enable among them
estimate_parasitics -placement
repair_design
global_connect
report_design_area

# Legalize, buffers with the region of their loads
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 5_detail_place

# Report congestion and placed timing
set reports [flow_env REPORTS_DIR]
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file [file join $reports congestion.rpt] -allow_congestion
if {$timed} {
  estimate_parasitics -global_routing
  report_clock_slack [file join $reports timing.rpt]
}
