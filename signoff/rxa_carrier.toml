include = "signoff/rxa_carrier.limits.toml"
design = "designs/rxa_carrier.json"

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
