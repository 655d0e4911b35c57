# Clock paths 60% slower than the sign-off derate
set_timing_derate -late 1.60 -clock -cell_delay -net_delay
