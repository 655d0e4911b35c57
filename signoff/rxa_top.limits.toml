# rxa_top: frascati-rxa, four-carrier receive capture aligner
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 cells of top logic

[limits]
ir_drop_pct = 1.5                  # the top's share of 3%; each partition's drop adds to it

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"   # frame banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # capture buffer, inside each partition

# functional clocks; setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = ["clk_div4", "clk_div4_out"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
modes = ["func"]
period_ns = 16.274                 # 61.44 MHz + 100 ppm
uncertainty_ns = [0.05, 0.489]

# scan shift: every domain on the 25 MHz test clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# receive paths, source-synchronous to their forwarded clocks
[[timing.port]]
name = ["rx*_data", "rx*_valid", "rx*_frame"]
modes = ["func"]
input_ns = [8.1, 8.1]
against = "pin"

# frame sync
[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [3.7, 3.7]

# output bus, against the exported clk_div4
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [13.0, 13.0]
output_ns = [0.0, 13.0]
against = "pin"

# configuration port on clk_div4
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [14.6, 14.6]
output_ns = [0.0, 14.6]

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_out_sets_per_kcycle"   # output sets per 1,000 clk_div4 cycles, out_ready high
min = 1000

# outline at the 56% utilization of the frozen RTL: 3,293.76 x 1,712.34 um
[[goal]]
figure = "die_area_um2"
max = 5641000
