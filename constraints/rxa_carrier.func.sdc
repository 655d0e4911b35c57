# Carrier partition, functional mode

# Reference family, from the top's roots
create_clock -name clk_ref -period 8.138 [get_ports clk_ref]
create_clock -name clk_div2 -period 16.276 [get_ports clk_div2]
create_clock -name clk_div4 -period 32.552 [get_ports clk_div4]

# Receive clock, 61.44 MHz + 100 ppm
create_clock -name rx_clk -period 16.274 [get_ports rx_clk]

# Setup uncertainty 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup 0.245 [get_clocks clk_ref]
set_clock_uncertainty -setup 0.489 [get_clocks {clk_div2 rx_clk}]
set_clock_uncertainty -setup 0.977 [get_clocks clk_div4]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Functional clocks and resets, not the tester's
set_case_analysis 0 [get_ports scan_mode]

# Cut the rx_clk mux's test input too. Case analysis alone leaves clk_ref on the rx_clk registers
# in check_setup.
set_disable_timing -from A1 -to X [get_cells u_rx_clk_mux/u_cell]

# Cut the capture buffer's clock muxes' test inputs alike, so that its input registers
# take only the inverted clock and the macro only the plain one in this mode
set_disable_timing -from A1 -to X [get_cells u_capture_buffer/u_sram/u_*_clk_mux/u_cell]

# Hold scan_en low at sign-off. The flow leaves it free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Receive interface, against the rx_clk pin.
# The top spends 0.1 to 0.5 ns on each route from its pins to ours, data and clock alike,
# so its 8.1 ns is 8.1 + 0.4 ns at most and 8.1 - 0.4 ns at least here.
set receive [get_ports {rx_data[*] rx_valid rx_frame}]
set_input_delay -clock rx_clk -max 8.5 $receive
set_input_delay -clock rx_clk -min 7.7 $receive

# North edge, reference family.
# The top keeps 3.0 ns of each path across this edge: the clock-to-output of its register and up to
# 2.7 mm of buffered route at the slow corner. Both levels build their trees to one target, so the
# budgets count from the mean clock arrival at the registers.

# Timed resets. Their synchronizers stand beside the clock roots in the middle of the die, at most
# 1.5 mm from our pins, so the top keeps 2.0 ns. The falling-edge registers at the SRAM pins have
# half a period for recovery, which the reset tree here must fit.
set resets {rst_ref_n clk_ref rst_div2_n clk_div2 rst_div4_n clk_div4}
foreach {port clock} $resets {
    set_input_delay {*}[at_mean_arrival $clock] -max 2.0 [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
}

# Resampled stream, launched on clk_div2 and taken by the bank writer on clk_ref
set stream [get_ports {smp_data[*] smp_valid smp_frame}]
set_output_delay {*}[at_mean_arrival clk_ref] -max 3.0 $stream
set_output_delay {*}[at_mean_arrival clk_ref] -min 0.0 $stream

# Register bus on clk_div4
set bus [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_div4] -max 3.0 $bus
set_input_delay {*}[at_mean_arrival clk_div4] -min 0.0 $bus
set_output_delay {*}[at_mean_arrival clk_div4] -max 3.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_div4] -min 0.0 [get_ports {cfg_rdata[*]}]

# Reference time, a Gray word from the top's clk_ref register beside our pins. The rate loop also
# registers it on clk_ref, a timed path, and the top holds the route to 1.0 ns.
set reference_time [get_ports {ref_time_gray[*]}]
set_input_delay {*}[at_mean_arrival clk_ref] -max 1.0 $reference_time
set_input_delay {*}[at_mean_arrival clk_ref] -min 0.0 $reference_time

# Bound the reference time into the rx_clk synchronizers to 5.0 ns: the top's 1.0 ns and half a
# clk_ref period here, which keeps each Gray step well inside one period
set_max_delay -ignore_clock_latency 5.0 -from $reference_time -to [get_clocks rx_clk]
set_false_path -hold -from $reference_time -to [get_clocks rx_clk]

# Bound the receive reset to 6.0 ns from the pin. It is asserted asynchronously and released through
# the rx_clk reset synchronizer, and the zero input delay only gives the bound an arrival.
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 6.0 -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Bound the capture buffer's write pointer (Gray) and write-side reset-state flag into the clk_ref
# synchronizers to one clk_ref period, the shortest time between two steps of any crossing word
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks rx_clk] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_ref]

# Bound the read pointer (Gray) and read-side reset-state flag into the rx_clk synchronizers alike
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks clk_ref] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks rx_clk]

# Bound the status flags (reset state, frame seen, overflow request) into the clk_div4 synchronizers alike
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks rx_clk] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_div4]

# Bound the overflow acknowledge into its rx_clk synchronizer alike
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks clk_div4] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks rx_clk]

# Scan ports, which carry chain data in shift mode only. The top cuts its own scan ports in this
# mode, and the flow, which leaves scan_en free, only needs the chains' ends timed: 0.5 ns outside.
set_input_delay {*}[at_mean_arrival clk_ref] -max 0.5 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_ref] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_ref] -max 0.5 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_ref] -min 0.0 [get_ports {scan_out[*]}]
