include = "signoff/rxa_top.limits.toml"
design = "design.json"

# clock_gen divides clk_ref into clk_div2 and clk_div4 with edges aligned
related_clocks = [["clk_ref", "clk_div2", "clk_div4"]]

[files]
synth = "build/synth/rxa_top/rxa_top.v"
def = "build/rxa_top/final.def"
gds = "build/rxa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_top.shift.sdc"]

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
to = ["u_reset_gen.u_ref_sync.stage1", "u_reset_gen.u_ref_sync.stage2"]
modes = ["func"]
reason = "block reset from the pin, asserted at once and released on clk_ref"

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
