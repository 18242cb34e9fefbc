include = "signoff/midleton_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/midleton_me.v"
def = "build/flow/results/asap7/midleton_me/base/6_final.def"
gds = "build/flow/results/asap7/midleton_me/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/midleton_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/midleton_me_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched into chains in the layout flow"
