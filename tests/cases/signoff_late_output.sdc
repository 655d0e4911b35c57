# Output bus due far after its clock
set_output_delay -clock clk_div4_out -max 40.0 [get_ports out_valid]
