# Carrier partition, scan shift mode

# Tester clock, 25 MHz, on every reference-family pin
create_clock -name scan_clk -period 40.0 [get_ports {clk_ref clk_div2 clk_div4}]

# Setup uncertainty 3% of the period
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test clock into the rx_clk domain, resets straight from the pins
set_case_analysis 1 [get_ports scan_mode]

# Cut the rx_clk mux's functional input, which the tester leaves idle
set_disable_timing -from A0 -to X [get_cells u_rx_clk_mux/u_cell]

# Cut the capture buffer's clock muxes' functional inputs. Its input registers then
# shift on the rising edge like every other register, and the macro takes the falling edge.
set_disable_timing -from A0 -to X [get_cells u_capture_buffer/u_sram/u_*_clk_mux/u_cell]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port but the clocks. The top gives its scan ports 16.0 ns and keeps up to 3.0 ns for its
# routing to ours, which leaves 19.0 ns outside this edge. The idle rx_clk counts as a plain input.
set clocks [get_ports {clk_ref clk_div2 clk_div4}]
set inputs {}
foreach port [all_inputs] {
    if {$port ni $clocks} {
        lappend inputs $port
    }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 19.0 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 19.0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]
