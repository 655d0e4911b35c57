include = "signoff/rxa_top.limits.toml"
design = "design.json"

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
