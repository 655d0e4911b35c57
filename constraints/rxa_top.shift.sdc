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

# Hold the receive clocks low, as the tester does in this mode. Each partition then shifts its
# receive registers on its clk_ref pin, which its functional timing view cannot show.
set_case_analysis 0 [get_ports {rx0_clk rx1_clk rx2_clk rx3_clk}]

# Cut the bypass muxes' functional inputs, which stand still while the dividers are bypassed
set_disable_timing -from A0 -to X [get_cells {u_clock_gen/u_div2_mux/u_cell u_clock_gen/u_div4_mux/u_cell u_clock_gen/u_div4_out_mux/u_cell}]

# Cut the partitions' checks of scan_en against clk_ref. The function-mode view takes them from the
# capture buffer's input registers, which shift on the rising edge in this mode, so its half-period
# checks are not real here. The cut also drops the rising-edge clk_ref checks, which the shift-mode
# view puts up to 0.46 ns above the clk_div2 ones that stay, so these paths rest on the flat timing.
set_disable_timing -from clk_ref -to scan_en [get_cells {u_carrier0 u_carrier1 u_carrier2 u_carrier3}]

# Cut the frame banks' clock muxes' functional inputs. Their input registers then
# shift on the rising edge like every other register, and the macros take the falling edge.
set_disable_timing -from A0 -to X [get_cells u_bank_c*_*/u_sram/u_*_clk_mux/u_cell]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Hold every net far under the kit's 2.5 ns of slew, where a slew error costs little (plan, Slew limit)
set_max_transition 0.80 [current_design]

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

# Bound the route from each partition's last chain output, which the view launches from the held
# receive clock, to the 16.0 ns port budget and the 3.0 ns of routing that the partition allows
set_max_delay -ignore_clock_latency 19.0 -from [get_pins {u_carrier*/scan_out[3]}] -to [get_ports {scan_out[*]}]
