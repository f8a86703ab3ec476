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

# PORTS BEYOND THE LIMITS
# In functional mode the chain ends are timed against core_clk at half its period, because the
# tester's scan pins sit beside the core clock pin on the south edge.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# In shift mode every port is timed against scan_clk with 3 ns of the tester's 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
