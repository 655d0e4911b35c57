# Top level, functional mode

# Reference clock
create_clock -name clk_ref -period 8.138 [get_ports clk_ref]

# Divided clocks at the bypass muxes behind the divider registers, since the tree builder fails on a
# clock defined at a register's output
create_generated_clock -name clk_div2 -source [get_ports clk_ref] -divide_by 2 [get_pins u_clock_gen/u_div2_mux/u_cell/X]
create_generated_clock -name clk_div4 -source [get_ports clk_ref] -divide_by 4 [get_pins u_clock_gen/u_div4_mux/u_cell/X]

# Forwarded clock beside the output bus
create_generated_clock -name clk_div4_out -source [get_ports clk_ref] -divide_by 4 [get_ports clk_div4_out]

# Receive clocks, 61.44 MHz + 100 ppm
foreach carrier {0 1 2 3} {
    create_clock -name rx${carrier}_clk -period 16.274 [get_ports rx${carrier}_clk]
}

# Setup uncertainty 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup 0.245 [get_clocks clk_ref]
set_clock_uncertainty -setup 0.489 [get_clocks {clk_div2 rx*_clk}]
set_clock_uncertainty -setup 0.977 [get_clocks {clk_div4 clk_div4_out}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Functional clocks and resets, not the tester's
set_case_analysis 0 [get_ports scan_mode]

# Cut the bypass muxes' test inputs too. Case analysis alone leaves clk_ref on the divided
# clocks' registers in check_setup.
set_disable_timing -from A1 -to X [get_cells {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell u_clock_gen/u_div4_out_mux/u_cell}]

# Cut the frame banks' clock muxes' test inputs alike, so that their input registers
# take only the inverted clock and the macros only the plain one in this mode
set_disable_timing -from A1 -to X [get_cells u_bank_c*_*/u_sram/u_*_clk_mux/u_cell]

# Hold scan_en low at sign-off. The flow leaves it free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Hold every net far under the kit's 2.5 ns of slew, where a slew error costs little (plan, Slew limit)
set_max_transition 0.80 [current_design]

source /opt/signoff/sdc.tcl

# Frame sync, from the mean clock arrival
set_input_delay {*}[at_mean_arrival clk_ref] 3.7 [get_ports frame_sync]

# Receive paths, each against its own clock pin
foreach carrier {0 1 2 3} {
    set_input_delay -clock rx${carrier}_clk 8.1 [get_ports "rx${carrier}_data[*] rx${carrier}_valid rx${carrier}_frame"]
}

# Output bus, against the forwarded clock pin
set outputs [get_ports {out_data[*] out_valid out_frame out_timestamp[*]}]
set_output_delay -clock clk_div4_out -max 13.0 $outputs
set_output_delay -clock clk_div4_out -min 0.0 $outputs
set_input_delay -clock clk_div4_out 13.0 [get_ports out_ready]

# Configuration port on clk_div4, from the mean clock arrival
set_input_delay {*}[at_mean_arrival clk_div4] 14.6 [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set config [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_output_delay {*}[at_mean_arrival clk_div4] -max 14.6 $config
set_output_delay {*}[at_mean_arrival clk_div4] -min 0.0 $config

# Bound the reference time from each Gray copy's clock pin to its partition's pins to 1.0 ns. The bound
# ends on the setup arcs of the partition's view, which take the partition's clock latency off its
# path to the first registers, so each copy gets 1.2 to 1.3 ns at the slow corner for its clock to
# output and its route. It bounds each route, not their spread, and the copies' own clock skew is out
# of it. The spread of the arrivals at the four partitions' first registers, which the alignment
# accuracy takes as under 1 ns, is measured flat (make ref-time-spread). Inside the partitions the word
# goes to rx_clk synchronizers, whose hold the partition cuts, and to a clk_ref register, whose hold
# stays timed.
set_max_delay -ignore_clock_latency 1.0 -from [get_clocks clk_ref] -to [get_pins {u_carrier*/ref_time_gray[*]}]

# Bound the reset to 4.0 ns from the pin. It is asserted asynchronously and released through the
# reset synchronizers, and the zero input delay only gives the bound an arrival.
set_input_delay -clock clk_ref 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the receive resets to each partition's pin, where they are asserted asynchronously and
# released through the partition's reset synchronizer, which also cuts their hold
foreach carrier {0 1 2 3} {
    set_input_delay -clock rx${carrier}_clk 0.0 [get_ports rx${carrier}_rst_n]
}
set_max_delay -ignore_clock_latency 2.0 -to [get_pins u_carrier*/rx_rst_n]

# Scan ports, which carry chain data in shift mode only, and which that mode times.
# Give them a delay anyway, so that no input or output of this mode is left without one. The
# inputs count from the mean clock arrival, as each partition's own scan inputs do.
set_input_delay {*}[at_mean_arrival clk_ref] 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_ref 0.0 [get_ports {scan_out[*]}]

# Bound the scan inputs to one clk_ref period, and cut their hold. The tester holds them still in
# this mode and scan_en low keeps every chain from reading them, but each partition's first chain
# starts on a receive-clock register, so they cross into rx_clk there and keep a bound, the same
# clk_ref period as the partition's other crossings. The bound counts clock latency, unlike those.
# A partition's view folds the clock latency of each chain's first register (0.9 to 1.2 ns at the
# slow corner) into the pin's setup, where a bound without latency can't take it off, and the top
# then read these paths that much better than the flat design. The rx_clk registers take their
# clock some 2.4 ns before the mean clk_ref arrival, so the crossing's bound is the tighter for it.
# The bound ends at clocked pins, since the antenna diodes at the partitions' scan pins would end it
# in the flat design with no capture latency, out of the top's sight.
set_max_delay 8.138 -from [get_ports {scan_in[*]}] -to [all_clocks]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Cut the scan output in this mode, since the tester reads it only while shifting
set_false_path -to [get_ports {scan_out[*]}]
