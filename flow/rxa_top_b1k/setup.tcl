# rxa_top_b1k settings

# Take the top's settings, then change what the derivative's frame banks change
source $::env(FLOW_DIR)/rxa_top/setup.tcl

# One 1024x64 frame bank per carrier in place of four 256x64 banks
set frame_bank_master $frame_store_master
set sram_masters [list $capture_buffer_master $frame_bank_master]
set macro_lefs [list [sram_lef $frame_bank_master] [flow_env CARRIER_LEF]]
set macro_libs [list [sram_lib $frame_bank_master slow] $carrier_views/${partition_master}_slow.lib]

# Floorplan
#
# The outline is 3,293.76 x 1,375.92 um. The core keeps the top's width of
# four partitions and three 24.96 um channels, 3,273.60 um, and its margins
# of 10.08 um and 11.34 um. Its height is 358 rows, 1,353.24 um, where the
# netlist of 1,185,566 um2, the four banks (784.48 x 336.46 um) included,
# fills 55.9% of the core outside the partitions (357 rows give 56.2%, 359
# give 55.6%). Each column stacks the port band (15.12 um), its partition, a
# 30.24 um gap for the partition's pin fan-out and the Gray copies, and its
# bank, mirrored so that its pins face north. The north strip above the
# banks takes the rest of the core, 249.44 um.
set die_width 3293.76
set die_height 1375.92

# Keep the frame stores in the north strip's region with its units, above
# their banks' pins. A band of its own above each bank pushed align_ctrl and
# out_stage above the bands, away from the lanes, and the routed clk_ref
# setup fell from 0.66 to 0.06 ns (runs/b1k-layout.rst).
lappend hub_patterns u_store_c*

# Spare cells
set spare_clusters 55

# Placement
#
# Bin the tie loads by their pins, and put each tie cell at its first pin.
# Binned by their cell, the 64 A_BM pins along a bank's north edge were tied
# at the bank's south-west corner, and the tie nets ran round the bank with a
# slew of 0.54 ns at the pins, over the macro's limit of 0.476 ns at typical.
set tie_at_pins 1

# Clock tree
#
# Aim the divided roots' test inputs 0.12 ns ahead of the partitions' clk_ref
# pins. With the frame stores' launch gates the routed wires put the
# partitions' clk_div4 pins 0.18 ns later in shift mode than the clock stage's
# estimate, so the top's default of 0.08 ns behind left them 0.30 ns behind,
# and the skew within the test clock reached 0.80 ns between clk_ref and
# clk_div4 registers (run record "Frame-bank launch gates: layouts").
set shift_divided_lead 0.12

# Delay the frame stores' read and lane gates until the lane registers take
# clk_ref 0.20 ns after out_stage's skid registers take clk_div4, by the
# clock-tree stage's estimate at the slow corner in function mode. The lag
# covers the growth of the skid registers' tree on routed wires, 0.05 to
# 0.12 ns over that estimate where the lane trees grow by at most 0.05 ns.
# It held another 0.11 ns while the clk_div4 tree took the test clock that
# much later in shift mode. With the lead above it takes the test clock
# first, and at the earlier 0.32 ns the function-mode ratio skew from the
# lane registers into out_stage reached 0.71 to 0.72 ns.
set lane_gate_lag 0.20
set lane_gate_buffer sg13g2_buf_2

# Repair
#
# Repair shift mode to the margin of function mode. The top's 0.10 ns covers
# its extraction, which read hold at the fast corner 0.05 ns above the flat
# timing. With the cut resistances below, the ECO's extraction of the
# derivative reads the shift-mode hold at the fast corner of every top
# endpoint within 0.25 ns of failing 0.002 ns above the flat timing on the
# mean and at most 0.036 ns above.
set shift_hold_margin 0.05

# Routing
#
# Extract the routes with the cut resistances of the kit's technology LEF, in
# ohms, Via3 as Via2 and Via4. The platform's RC settings take a tenth of
# them, and the ECO read the hold of out_stage's scan hops into its gated
# skid registers 0.11 ns above the sign-off, which found them short.
set routed_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
