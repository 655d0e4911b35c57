# rxa_carrier: one carrier partition of frascati-rxa, hardened and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000 cells

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3%; the top's drop adds to it

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # capture buffer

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
name = ["clk_div4"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 16.274                 # 61.44 MHz + 100 ppm
uncertainty_ns = [0.05, 0.489]

# scan shift: every domain on the 25 MHz test clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at the 56% utilization of the frozen RTL: 799.68 x 744.66 um
[[goal]]
figure = "die_area_um2"
max = 596000
