# NCO phase crossing cut from timing
set_false_path -from [get_clocks clk_div4] -to [get_clocks clk_div2]
