include = "signoff/rxa_carrier.limits.toml"
design = "designs/rxa_carrier.json"

# The reference family comes from one divider at the top, edges aligned
related_clocks = [["clk_ref", "clk_div2", "clk_div4"]]

[files]
synth = "build/synth/rxa_carrier/rxa_carrier.v"
def = "build/rxa_carrier/final.def"
gds = "build/rxa_carrier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxa_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_carrier.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# Port budgets derived from the top's (see constraints/rxa_carrier.func.sdc)
[[timing.port]]
name = ["rx_data", "rx_valid", "rx_frame"]
modes = ["func"]
input_ns = [7.7, 8.5]
against = "pin"

[[timing.port]]
name = ["cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["smp_data", "smp_valid", "smp_frame", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_ref_n", "rst_div2_n", "rst_div4_n"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ref_time_gray"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 19.0]
output_ns = [0.0, 19.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "synchroniser"
from = ["ref_time_gray"]
to = ["u_rx_capture.g_time_sync[*].u_sync.stage1"]
modes = ["func"]
reason = "Gray-coded reference time from the top, changing one bit per clk_ref cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_buffer.write_gray", "u_capture_buffer.read_gray"]
reason = "Gray-coded capture-buffer pointers between rx_clk and clk_ref"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_buffer.overflow_request", "u_carrier_regs.overflow_ack", "u_rx_capture.frame_seen"]
reason = "level handshakes and sticky status bits, each held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.stage2"]
modes = ["func"]
reason = "receive reset from the pin, asserted at once and released on rx_clk"

[[crossing]]
scheme = "reset"
from = ["u_capture_buffer.read_resetting", "u_capture_buffer.write_resetting"]
reason = "each side of the capture buffer clears the other's pointer synchronizer while it is in reset"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain ends, read only while shifting; in function scan_en is low and the top ignores them"

[[coverage.exclude]]
module = "carrier_regs"
text = ["default: cfg_rdata <= '0;"]
reason = "cfg_port answers a read of carrier addresses 8 to 15 with status 1 and never selects the partition for it"

[[coverage.exclude]]
module = "rate_loop"
text = ["if (measure_valid) begin"]
reason = "the window clears active at the clk_div2 edge where it stops its measurements, so the detector never sees an active window without one"

[[coverage.exclude]]
module = "rate_loop"
text = ["end else if (!enable) begin"]
reason = "a cleared CTRL.enable flushes the feeder, which stops the window within two clk_ref cycles, before the next clk_div4 edge, so the branch for an inactive window is taken first"

[[coverage.exclude]]
module = "rxa_reset_sync"
text = ["assign rst_out_n = scan_mode ? rst_in_n : stage2;"]
reason = "the bypass serves scan shift alone, and functional operation needs scan_mode at 0"

# Average over the bench's workload window, where every carrier is live. The analysis weighs
# the capture buffer's clock-pin energy by the product of its enable duties and so counts
# about 78% of its access energy in the window. Add the rest per instance, as derived in the
# plan, section SRAM access power.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.790

# The same bench with the partition checks of tests/benches/carrier_checks.sv bound to the capture
# buffer macro, the feeder's clock gates and the partition pins, the points that keep their names in
# the flattened design of the mutant runs
[[extra_bench]]
top = "rxa_tb"
files = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
  "rtl/lib/rxa_clock_gate.sv",
  "rtl/lib/rxa_clock_mux.sv",
  "rtl/lib/rxa_reset_sync.sv",
  "rtl/lib/rxa_sram_1p_256x64.sv",
  "rtl/lib/rxa_sram_2p_256x32.sv",
  "rtl/lib/rxa_sync.sv",
  "rtl/top/align_ctrl.sv",
  "rtl/top/bank_reader.sv",
  "rtl/top/bank_writer.sv",
  "rtl/top/cfg_port.sv",
  "rtl/top/clock_gen.sv",
  "rtl/top/frame_bank.sv",
  "rtl/top/out_stage.sv",
  "rtl/top/ref_timer.sv",
  "rtl/top/reset_gen.sv",
  "rtl/top/rxa_top.sv",
  "tb/rxa_tb_pkg.sv",
  "tb/rxa_tb.sv",
  "tests/benches/carrier_checks.sv",
]
inc = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +seed=1",
  "+test=ppm +seed=2",
  "+test=advance +seed=3",
  "+test=resets +seed=4",
  "+test=minreset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=backpressure +seed=6",
  "+test=frame +seed=7",
  "+test=phases +seed=8",
  "+test=cfg +seed=9",
  "+test=lanes +seed=10",
  "+test=rate +seed=11",
  "+test=overflow +seed=13",
]

# Power at the bench's workload: release 1.1's 13.24 mW, raised in release 1.7 by the capture
# buffer's access power over the whole run, 0.938 mW. The goal keeps that value and is judged
# over the workload window from release 1.8, which draws more and so makes it stricter.
[[goal]]
figure = "power_mw"
max = 14.178

# Die area of the outline at 56% utilization, 799.68 x 721.98 um (the plan, section Floorplan)
[[goal]]
figure = "die_area_um2"
max = 577353
