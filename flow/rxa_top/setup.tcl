# rxa_top settings

source $::env(FLOW_DIR)/lib/kit.tcl

set design_name rxa_top
set partition_master rxa_carrier
set macro_lefs [list [sram_lef $frame_bank_master] [flow_env CARRIER_LEF]]
set carrier_views [flow_env CARRIER_VIEWS]
set macro_libs [list [sram_lib $frame_bank_master slow] $carrier_views/${partition_master}_slow.lib]

proc macro_libs_at {corner} {
  return [list [sram_lib $::frame_bank_master $corner] \
    $::carrier_views/${::partition_master}_$corner.lib]
}

# Floorplan
#
# The outline is 3,293.76 x 1,678.32 um, the size that release 1.3's netlist
# gives at 56% on the partition of 799.68 x 721.98 um (derived in the plan).
# Four partitions with three 24.96 um channels make the core 3,273.60 um wide,
# with margins of 10.08 um east and west and 11.34 um south and north, so the
# core is 3,273.60 x 1,655.64 um (438 rows). Utilization counts the top's
# cells and the sixteen frame banks (784.48 x 118.78 um, 1,490,888 um2
# together) over the core less the four partition outlines. Each column
# stacks a band of three rows and a free row (15.12 um) for the receive
# ports' input buffers, its partition, a 30.24 um gap, bank 0, a 100.80 um
# channel, bank 1, an 18.90 um gap, bank 2, a channel, bank 3 and an
# 18.90 um gap. The north strip takes the rest of the core's height,
# 173.78 um.
set target_utilization 0.56
set die_width 3293.76
set die_height 1678.32
set core_margin_x 10.08
set core_margin_y 11.34
set partition_channel 24.96
set port_row_count 3
# One free row between the band and the partitions keeps the band's top rail
# off the partitions' Metal1 supply at their edge
set port_band_gap 3.78
set partition_gap 30.24
set bank_channel 100.80
set bank_back_gap 18.90
set north_gap 18.90
set minimum_north_strip 60.48
set macro_halo 10.0
set clock_gen_pattern {u_clock_gen[./]*}
set clock_root_gates {u_clock_gen/u_ref_root/u_cell}
set clock_gen_region_height 100.0

# Units held in the north strip, and the band along the north edge left to
# the port buffers
set hub_patterns {u_cfg_port/* u_align_ctrl/* u_ref_timer/* u_out_stage/*}
set hub_exception {u_ref_timer/ref_time_gray*}
set port_band_height 15.12

# Spare cells
#
# Clusters on a lattice of 300 x 100 um over the rows, and more where a row
# is still out of reach, so that every row point has each kind within 220 um
# (plan, Spare cells). Two of the 79 stand in the channel between banks 0 and
# 1 for the short rows between banks 1 and 2 in the gaps between columns. The
# flops hang on clk_div4's root: on clk_ref's, the tree's branches out to
# every cluster took 2.0 mW.
set spare_pitch_x 300.0
set spare_pitch_y 100.0
set spare_reach 220.0
set spare_clock {inst u_clock_gen/u_div4_mux/u_cell X}
set spare_clusters 79
# The port band under the partitions holds no register, and flops there drew
# clk_div4's tree 700 um down the channels, which made the whole tree later
set spare_flop_min_y 30.0

# Pins
set signal_pin_layer_vertical Metal4
set signal_pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
# Sparse TopMetal1 straps leave the tracks over the banks to signals. All
# traffic between the north strip and the rest of the die crosses the top
# bank row on TopMetal1, so every track there counts. At 201.6 um the Metal1
# rails between straps still drop well under 1 mV.
set strap_pitch 201.60
set strap_offset 12.60
set power_layer TopMetal2
# Straps at most 5 um wide stay clear of the 5 um spacing rule for wide TopMetal2
set power_width 4.00
set power_pitch 40.00
set power_offset 10.00
set sram_strap_width 1.80
# Metal5 is the only horizontal layer over the banks. Straps every 12 um
# took a fifth of its tracks there, which kept routes that cross the banks
# from spreading sideways. Four straps a bank still cross every Metal4
# supply pin.
set sram_strap_pitch 36.00
set sram_strap_offset 3.00

# Placement
#
# The bank channels' logic fills 61% and 67% of their rows. At a target
# density of 0.70 the placer spilled 390 reader and 161 bank-wrapper cells
# into the north strip, and their nets crossed the top bank row. At 0.80
# the spill falls to 191 and 124 cells.
set place_density 0.80
set case_ports {scan_mode}

# The timing-driven placement repairs at its timing iterations and keeps what
# it adds, while the cells are still far from their places: 7,113 buffers
# (runs/top-cell-growth.rst). Its repairs stay virtual, and the repair on the
# legal placement at the detailed-placement stage buffers nets whose length is
# known.
set place_keep_resize 0

# Tie cells shared by up to eight loads within a 30 um bin. The registers
# without a reset hold RESET_B high, 3,673 pins on one tie net, which repair
# split into a tie cell for each load (3,296 cells and 24,000 um2).
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_group_size 8
set tie_group_pitch 30.0

# Receive inputs behind a delay cell. In shift mode each partition's receive
# registers take the test clock through its rx_clk mux, some 0.15 ns after the
# mean arrival that the ports' budgets count from, and flat timing read hold at
# the fast corner 8 ps short at carrier 0. The partitions' function-mode views
# show no such path, so repair can't see it. In function mode these inputs
# have about 8 ns of setup to spare.
set delayed_input_ports {rx*_data* rx*_valid rx*_frame}
set delayed_input_cell sg13g2_dlygate4sd1_1

# Output bus behind a delay cell. In shift mode the output registers take the
# test clock through the clk_div4 bypass some 0.24 ns before the mean arrival
# that the ports' budgets count from, so hold at these ports missed by up to
# 0.12 ns, and repair strung some 780 buffers in front of them. In function
# mode these outputs have about 15 ns of setup to spare.
set delayed_output_ports {out_data* out_timestamp* out_valid out_frame}
set delayed_output_cell sg13g2_dlygate4sd3_1

# Reset tree from the clk_ref reset synchronizer, whose output clears some 350
# registers and the four partitions all over the die. Repair strung these
# loads along one chain of about 40 repeaters, 7.1 ns long, and sign-off read
# 0.48 ns of recovery slack at its end. Groups of up to eight loads by place
# take a buffer each, level by level, under a root buffer at the synchronizer.
set tree_sources {u_reset_gen/u_ref_sync}
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8

# Scan enable tree, with the same cells. Repair strung scan_en along a chain
# of some twenty buffers and inverters, 14.6 ns from the port to partition 3
# in release 1.3, where its shift-mode setup kept 0.331 ns.
set tree_ports {scan_en}

# Scan
set scan_chain_count 8
set scan_chain_limit 800
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# clock_gen retimes its stop request through stop_meta, a synchronizer first stage too
set sync_first_stage_pattern {*stage1* *stop_meta*}
set scan_band_height 60.0

# Clock tree and repair
#
# Release 1.2 repaired hold to 0.10 ns and carried 5.2% of its cell area in
# hold buffers, most of them on paths that met hold with room to spare. Its
# sign-off read 0.08 ns of hold at the fast corner, so half the margin still
# covers the difference between the flow's extraction and the sign-off's.
set hold_margin 0.05

# The global-route estimate read hold up to 0.07 ns worse than the extraction
# of the routed design, and its repair to the margin took 616 buffers. There,
# repair only what misses, and repair to the margin on the extracted routes.
set route_hold_margin 0.0

# Shift mode repairs to the margin of function mode. With the cut resistances
# and capacitance scales below, the ECO's view of the final layout reads the
# shift-mode hold of the 5,755 top endpoints within 0.25 ns of failing at the
# fast corner from 0.016 ns below to 0.017 ns above the flat timing on the
# sign-off's extraction, and the 1,032 within 0.12 ns from 0.010 ns below to
# 0.001 ns above it (runs/top-shift-hold-margin.rst).
set shift_hold_margin 0.05
set hold_area_limit 0.10

# Size the repeaters for their wires after each setup repair that sizes every
# cell. Repair buffers long nets with sg13g2_buf_1, which the kit's limits
# (2.5 ns and 0.3 pF on every cell) let drive some hundred microns, and the
# setup repair on the placement sizes the rest down to its margin. Routed,
# nine such repeaters took 4.3 ns into a Gray copy of carrier 3, and sign-off
# read that path 0.71 ns slower than the clock tree stage, 0.14 ns from
# failing. Repeaters on paths with less than 2.0 ns of slack are sized here.
set repeater_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repeater_slew 0.20
set repeater_slack 2.0

# Keep half of the kit's 2.5 ns slew limit in hand in the repair before the
# routes. An xor2_1 that drove a net of 0.10 pF with a slew of 1.3 ns there
# drove 0.20 pF with 2.6 ns at sign-off, routed round a bank.
set repair_slew_margin 50

# Routing
#
# Extract the routes with the cut resistances of the kit's technology LEF, in
# ohms, Via3 as Via2 and Via4, as the sign-off does. The platform's RC settings
# take a tenth of them, and the ECO then left a net of a bank reader at 3.26 ns
# of slew and a Gray copy's path 0.05 ns short, both of which it saw as met.
set routed_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Extract the routes in OpenROAD as the sign-off does, and scale the capacitance
# of each corner as it does. Both corners took the router's one nominal
# extraction, which also reads the long carry nets into the bank readers up to
# 8% above OpenROAD's, and the ECO read their paths up to 0.23 ns better than the
# sign-off (run record "Flow against sign-off timing").
set routed_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set pin_diodes partition_loads
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# The banks block Metal1 to Metal4, so vertical routes over them have
# TopMetal1 alone and those beside them the Metal2 and Metal4 of the gaps
# between columns. Hold back little of these. The router rounds each gcell
# edge's capacity down: a gcell holds three TopMetal1 tracks, and 0.05 there
# took one of them, a third of the layer over the banks, so TopMetal1 keeps all.
set routing_adjustments {Metal2 0.20 Metal3 0.30 Metal4 0.0 Metal5 0.15 TopMetal1 0.0}

# ECO
#
# The stages before the ECO repair function mode alone, so the ECO times
# shift mode beside it and mends what that mode alone sees.
set eco_modes {func shift}

# Repair slew once more after the ECO's rounds, in function mode, with the buffer
# trees and the case ports free. The last round in shift mode left 19 pins over
# the constraints' limit at the top, on a branch of the scan_en tree, on nets that
# its own reroutes had lengthened and on a branch of scan_mode, whose slew the
# router's timer does not show under case analysis.
set final_slew_margin 20

# Worst function-mode setup ends at the slow corner that the final report lists,
# for the table against the sign-off
set final_setup_ends 100
