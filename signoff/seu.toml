include = "signoff/seu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/seu.v"
def = "build/flow/results/asap7/seu/base/6_final.def"
gds = "build/flow/results/asap7/seu/base/6_final.gds"

# SRAM models: the kit's 256x32 model ORs writes into the old word, and its 32x46 model has the wrong ports
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seu_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seu_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seu_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Power: macro figures are the specification's estimates, since the models carry no power
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_32x46 = 0.9
