# rxa_top_b1k ECO

# Mend function and shift mode as the top does
source $::env(FLOW_DIR)/rxa_top/eco.tcl

# Mend function mode once more to a wider setup margin, with the reference
# time's bound to the partition pins eased while the repair runs. These routes
# end on the partitions' views and are as short as their copies' places allow,
# and while they stay the worst ends the repair finds no gain anywhere else.
# The sign-off read the reference counter's path into align_ctrl's lane_index
# 0.36 ns slower than this stage, where its last gate, an xor2_1 on 73 fF,
# slews 0.96 ns, and found 0.31 ns where the top's margin had left 0.67 ns.
set sdc_file [flow_env SDC_FILE]
set source [open $sdc_file]
set gray_bound [lsearch -inline -regexp [split [read $source] "\n"] {^set_max_delay .*ref_time_gray}]
close $source
if {$gray_bound eq ""} {
  error "no bound on the reference time in $sdc_file"
}
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks clk_ref] -to [get_pins {u_carrier*/ref_time_gray[*]}]
set func_setup_margin 0.85
mend_function_mode
eval $gray_bound
