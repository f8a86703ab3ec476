include = "signoff/rbm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/rbm.v"
def = "build/flow/eco/rbm.def"
gds = "build/flow/eco/rbm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rbm_environment.sdc", "constraints/rbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbm_environment.sdc", "constraints/rbm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
