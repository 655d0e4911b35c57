# rxa_top_b1k: frascati-rxa derivative, the same four-carrier aligner with one
# 1024x64 frame bank per carrier in place of four 256x64 banks, around the same partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 cells of top logic, as for rxa_top

[limits]
ir_drop_pct = 1.5                  # the top's share of 3%; each partition's drop adds to it

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"  # frame banks, one per carrier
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

# ceiling for the derivative's outline: release 1.5's top die (5,527,983 um2) less the core
# that the smaller frame-bank area frees at 56% utilization (16 x 93,181 um2 of 256x64 banks
# against 4 x 263,946 um2 of 1024x64 banks: 435,100 um2 / 0.56 = 777,000 um2) is
# 4,751,000 um2, rounded up here; the project's configuration states the exact outline
# that 56% gives
[[goal]]
figure = "die_area_um2"
max = 4800000
