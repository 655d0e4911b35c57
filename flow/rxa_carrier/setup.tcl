# rxa_carrier settings

source $::env(FLOW_DIR)/lib/kit.tcl

set design_name rxa_carrier
set macro_lefs [list [sram_lef $capture_buffer_master]]
set macro_libs [list [sram_lib $capture_buffer_master slow]]

proc macro_libs_at {corner} {
  return [list [sram_lib $::capture_buffer_master $corner]]
}

# Floorplan
#
# The outline is 799.68 x 721.98 um, the size that release 1.3's netlist
# gives at 56% (derived in the plan). It is 1,666 sites wide, as wide as a
# bank column, which leaves 97 um beside the capture buffer (702.83 x
# 136.97 um) for the receive pins, so the height gives. The core sits one row
# in from the south and north edges and ten sites in from the east and west
# edges, so it is 790.08 x 714.42 um (189 rows). Utilization counts the cells
# and the capture buffer over the core.
set target_utilization 0.56
set die_width 799.68
set die_height 721.98
set core_margin_x 4.80
set core_margin_y 3.78
set sram_halo 10.0

# Spare cells
#
# The same lattice and reach as at the top. The flops hang on clk_div4: on
# clk_div2, the largest domain, they deepened its tree and the flat hold
# between the partition's clk_div4 and clk_div2 registers fell to 0.002 ns.
set spare_pitch_x 300.0
set spare_pitch_y 100.0
set spare_reach 220.0
set spare_clock {port clk_div4}
set spare_clusters 22
set spare_flop_min_y 0.0

# Pins
set signal_pin_layer_vertical Metal4
set signal_pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
set strap_pitch 50.40
set strap_offset 12.60
set sram_strap_width 1.80
set sram_strap_pitch 12.00
set sram_strap_offset 3.00

# Placement
set place_density 0.70
set case_ports {scan_mode}

# Scan
set scan_chain_count 4
set scan_chain_limit 800
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stage_pattern {*stage1*}
set scan_band_height 40.0

# Scan enable tree. Left to repair, scan_en became a chain of some twenty
# buffers and inverters at the top. A tree of buffers, groups of up to eight
# loads by place, reaches every scan flop and clock gate in a few levels.
set tree_ports {scan_en}
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8

# Clock tree and repair
set hold_margin 0.10
set hold_area_limit 0.10

# Hold margin of the ECO's repairs on the extracted routes, for the step to
# the sign-off's extraction. Paths between clock pins carry their tolerance
# in the uncertainty and are repaired to it without a margin.
set eco_hold_margin 0.05

# Routing
set pin_diodes input_ports
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Output ports
#
# The top's wires from the register-bus and sample pins run up to the north
# strip, and sign-off read 367 fF on them against the 0.3 pF that sg13g2_buf_1
# allows. A stronger output buffer raises the limit at the partition's pins.
set output_port_buffer sg13g2_buf_4


# ECO
#
# In shift mode the top feeds the clk_ref, clk_div2 and clk_div4 pins with the
# test clock from separate roots, aligned only to some tens of ps at each corner.
# Inside, registers on one pin hand data to registers on another with little
# data delay (the receive registers into the clk_div4 flag synchronizers), and
# the views do not carry these paths to the top. The ECO times shift mode with
# a clock on each pin and repairs hold between pins with this tolerance.
set eco_modes {func shift}
set shift_pin_tolerance 0.15

# In function mode the top balances each pin by its view latency, and the
# views of release 1.2 put clk_div2 about 0.06 ns ahead of clk_div4. With the
# top's 0.04 ns of balance and its derates, a path between two pins loses up
# to 0.17 ns of hold in the flat timing (plan, Clock tree budgets).
set func_pin_tolerance 0.19
