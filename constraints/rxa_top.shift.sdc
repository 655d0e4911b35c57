# Top level, scan shift mode

# Tester clock, 25 MHz, which every domain takes through the bypass muxes
create_clock -name scan_clk -period 40.0 [get_ports clk_ref]

# Forwarded clock, which carries the tester clock in this mode
create_generated_clock -name clk_div4_out -source [get_ports clk_ref] -divide_by 1 [get_ports clk_div4_out]

# Setup uncertainty 3% of the period
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Dividers and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]

# Cut the bypass muxes' functional inputs, which stand still while the dividers are bypassed
set_disable_timing -from A0 -to X [get_cells {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell u_clock_gen/u_div4_out_mux/u_cell}]

# Cut the frame banks' clock muxes' functional inputs. Their input registers then
# shift on the rising edge like every other register, and the macros take the falling edge.
set_disable_timing -from A0 -to X [get_cells u_bank_c*_*/u_sram/u_*_clk_mux/u_cell]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port but the clocks, from the mean clock arrival. The receive clocks stand idle in this mode
# and count as plain inputs.
set inputs {}
foreach port [all_inputs] {
    if {$port ni [get_ports clk_ref]} {
        lappend inputs $port
    }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $inputs
set outputs {}
foreach port [all_outputs] {
    if {$port ni [get_ports clk_div4_out]} {
        lappend outputs $port
    }
}
set_output_delay {*}[at_mean_arrival scan_clk] -max 16.0 $outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $outputs
