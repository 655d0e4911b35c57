# Partition 3's Gray copies of the reference time four times slower

set copies [get_cells -of_objects [get_fanin -to [get_pins {u_carrier3/ref_time_gray[*]}] -startpoints_only -flat]]
set_timing_derate -late 4.0 -cell_delay $copies
