# One clk_div4 leaf buffer eight times slower, ahead of cfg_port's write strobe

set leaf_net [get_nets -of_objects [get_pins {u_cfg_port/top_write$_DFF_PP0_/CLK}]]
set leaf_driver [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
set_timing_derate -early 8.0 -clock -cell_delay $leaf_driver
set_timing_derate -late 8.0 -clock -cell_delay $leaf_driver
