include = "signoff/rxa_top_b1k.limits.toml"
design = "designs/rxa_top_b1k.json"

# clock_gen divides clk_ref into clk_div2 and clk_div4 with edges aligned
related_clocks = [["clk_ref", "clk_div2", "clk_div4"]]

[files]
synth = "build/synth/rxa_top_b1k/rxa_top.v"
def = "build/rxa_top_b1k/final.def"
gds = "build/rxa_top_b1k/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxa_top_b1k.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_top_b1k.shift.sdc"]

[[macro]]
name = "rxa_carrier"
lef = "build/rxa_carrier/views/rxa_carrier.lef"
gds = "build/rxa_carrier/final.gds"
lib = { slow = "build/rxa_carrier/views/rxa_carrier_slow.lib", typical = "build/rxa_carrier/views/rxa_carrier_typ.lib", fast = "build/rxa_carrier/views/rxa_carrier_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["out_timestamp[0]", "out_timestamp[1]"]
reason = "the timestamp is four times the common read index, so its two low bits are zero; the port keeps the reference time's width"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_gen.u_ref_sync.stage1", "u_reset_gen.u_ref_sync.stage2", "u_reset_gen.u_div*_sync.stage*"]
modes = ["func"]
reason = "block reset from the pin, asserted at once and released on clk_ref, then on each divided clock behind it"

[[crossing]]
scheme = "other"
from = ["u_ref_timer.ref_time_gray"]
to = ["u_carrier*.ref_time_gray"]
modes = ["func"]
reason = "Gray-coded reference time; each partition synchronizes it into its rx_clk, which the partition's own sign-off lists and checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_carrier*.scan_in"]
modes = ["func"]
reason = "scan chain heads, idle in function with scan_en low"

[[crossing]]
scheme = "other"
from = ["u_carrier*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain ends, read only while shifting"

[[coverage.exclude]]
module = "align_ctrl"
text = ["default: begin"]
reason = "the aligner and admission state codes 3 have no entry from any port. The recovery run (make sim-recovery) deposits them inside the design and checks the recovery. No run of the bench can, because the mutant runs replace the design by a flat netlist"

[[coverage.exclude]]
module = "align_ctrl"
text = ["end else if (illegal) begin"]
reason = "set only by the unused state code 3 of the aligner or of an admission state, which no port sequence produces. The recovery run (make sim-recovery) deposits the codes and checks the flag"

[[coverage.exclude]]
module = "cfg_port"
text = ["default: phase_next = HEADER;"]
reason = "the packet sequence has seven codes and no port sequence leads to the eighth. The recovery run (make sim-recovery) deposits it and checks the port"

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

[[timing.offset]]
name = ["u_clock_gen/stop*", "u_clock_gen/div2_q*", "u_clock_gen/div4_q*"]
reason = "clock generation registers, clocked at the clk_ref pin ahead of the trees so that the divided clocks leave clock_gen with the clk_ref root; they meet a port only through scan_en in shift mode"

# Average over the bench's workload window, where every carrier is live. The analysis weighs
# each frame bank's clock-pin energy by the product of its enable duties and so misses most
# of the accesses. Add the rest per instance, as derived in the plan, section SRAM access
# power. Each partition counts with its own run's power over the same window, which holds
# its capture buffer's share.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.364

# The same bench with the checks of tb/rxa_tb_b1k_checks.sv bound to the 1024x64 banks, and
# the capture buffer's checks of tb/rxa_tb_checks.sv, whose bind to the 256x64 bank finds no
# target here. It runs the design's list of runs.
[[extra_bench]]
top = "rxa_tb"
files = ["tb/rxa_tb_pkg.sv", "tb/rxa_tb.sv", "tb/rxa_tb_checks.sv", "tb/rxa_tb_b1k_checks.sv"]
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
  "+test=scan +seed=12",
]

# Power at the bench's workload, partitions included: 62.0 mW, about 9% below rxa_top's
# 68.0 mW, raised in release 1.7 by the SRAM access power over the whole run, 4 x 2.259 mW
# in the frame banks and 4 x 0.938 mW in the partitions' capture buffers. The goal keeps
# that value and is judged over the workload window from release 1.8, which draws more and
# so makes it stricter.
[[goal]]
figure = "power_mw"
max = 74.788

# Die area of the outline at 56% utilization, 3,293.76 x 1,375.92 um (the plan, section
# Derivative rxa_top_b1k)
[[goal]]
figure = "die_area_um2"
max = 4531951
