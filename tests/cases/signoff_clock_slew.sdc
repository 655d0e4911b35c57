# Clock-path slew limit
set_max_transition 0.15 -clock_path [all_clocks]
