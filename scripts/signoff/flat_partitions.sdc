# Partition constraints in the flat design

# The top times each partition through its Liberty view, so the partition's own arc cuts and its
# bounds on asynchronous crossings are missing from the top's constraints. Restate them here for
# each carrier, with the same figures as the partition's constraints of the mode.
set flat_mode $::env(SIGNOFF_MODE)

foreach carrier {0 1 2 3} {
    set partition u_carrier$carrier
    set launch_muxes [get_cells "$partition/u_capture_buffer/u_sram/u_a_launch_clk_mux/u_cell $partition/u_capture_buffer/u_sram/u_b_launch_clk_mux/u_cell"]

    if {$flat_mode eq "shift"} {
        # Cut the rx_clk mux's functional input and the launch muxes' inverted inputs
        set_disable_timing -from A0 -to X [get_cells $partition/u_rx_clk_mux/u_cell]
        set_disable_timing -from A0 -to X $launch_muxes
        continue
    }

    # Cut the rx_clk mux's and the launch muxes' test inputs
    set_disable_timing -from A1 -to X [get_cells $partition/u_rx_clk_mux/u_cell]
    set_disable_timing -from A1 -to X $launch_muxes

    set rx_clock [get_clocks rx${carrier}_clk]

    # Reference time into the rx_clk synchronizers: the top's 1.0 ns route and 5.0 ns inside
    set_max_delay -ignore_clock_latency 6.0 -from [get_clocks clk_ref] \
        -through [get_pins $partition/ref_time_gray[*]] -to $rx_clock
    set_false_path -hold -from [get_clocks clk_ref] -through [get_pins $partition/ref_time_gray[*]] \
        -to $rx_clock

    # Capture-buffer pointers and reset-state flags, one clk_ref period each way
    set_max_delay -ignore_clock_latency 8.138 -from $rx_clock -to [get_clocks clk_ref]
    set_false_path -hold -from $rx_clock -to [get_clocks clk_ref]
    set_max_delay -ignore_clock_latency 8.138 -from [get_clocks clk_ref] -to $rx_clock
    set_false_path -hold -from [get_clocks clk_ref] -to $rx_clock

    # Status flags into clk_div4 and the overflow acknowledge back
    set_max_delay -ignore_clock_latency 8.138 -from $rx_clock -to [get_clocks clk_div4]
    set_false_path -hold -from $rx_clock -to [get_clocks clk_div4]
    set_max_delay -ignore_clock_latency 8.138 -from [get_clocks clk_div4] -to $rx_clock
    set_false_path -hold -from [get_clocks clk_div4] -to $rx_clock

    # Receive reset, released through the partition's synchronizer: 2.0 ns at the top and 6.0 ns inside
    set_max_delay -ignore_clock_latency 8.0 -from [get_ports rx${carrier}_rst_n]
    set_false_path -hold -from [get_ports rx${carrier}_rst_n]
}
