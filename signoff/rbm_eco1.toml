include = "signoff/rbm_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# The patched RTL and bench are the copy that make flow-eco1 builds under build/eco1.
[files]
synth = "build/eco1/synth/rbm.v"
def = "build/eco1/eco/rbm.def"
gds = "build/eco1/eco/rbm.gds"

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
model = ["build/eco1/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/tb/models/fakeregfile_128x64.v"]

# POWER
# The chip feeds each rail only from the flip-chip bumps that the RBM slice integration notes, section
# Power, place over the block. Each point is a strap-wide square of an M9 strap under a bump pad. The two
# lists are the output of 'python3 scripts/bump_sources.py --def build/flow/eco/rbm.def', to be written
# again whenever the M9 straps move.
[power]
sources.VDD = [["M9", 12.060, 11.160], ["M9", 12.060, 12.760], ["M9", 12.060, 14.360], ["M9", 12.060, 15.960], ["M9", 12.060, 17.560], ["M9", 12.060, 19.160], ["M9", 12.060, 20.760], ["M9", 12.060, 22.360], ["M9", 12.060, 23.960], ["M9", 12.060, 25.560], ["M9", 6.660, 11.160], ["M9", 6.660, 12.760], ["M9", 6.660, 14.360], ["M9", 6.660, 15.960], ["M9", 6.660, 17.560], ["M9", 6.660, 19.160], ["M9", 6.660, 20.760], ["M9", 6.660, 22.360], ["M9", 6.660, 23.960], ["M9", 6.660, 25.560], ["M9", 12.060, 97.560], ["M9", 12.060, 99.160], ["M9", 12.060, 100.760], ["M9", 12.060, 102.360], ["M9", 12.060, 103.960], ["M9", 12.060, 105.560], ["M9", 12.060, 107.160], ["M9", 12.060, 108.760], ["M9", 12.060, 110.360], ["M9", 12.060, 111.960], ["M9", 6.660, 97.560], ["M9", 6.660, 99.160], ["M9", 6.660, 100.760], ["M9", 6.660, 102.360], ["M9", 6.660, 103.960], ["M9", 6.660, 105.560], ["M9", 6.660, 107.160], ["M9", 6.660, 108.760], ["M9", 6.660, 110.360], ["M9", 6.660, 111.960], ["M9", 55.260, 54.360], ["M9", 55.260, 55.960], ["M9", 55.260, 57.560], ["M9", 55.260, 59.160], ["M9", 55.260, 60.760], ["M9", 55.260, 62.360], ["M9", 55.260, 63.960], ["M9", 55.260, 65.560], ["M9", 55.260, 67.160], ["M9", 55.260, 68.760], ["M9", 49.860, 54.360], ["M9", 49.860, 55.960], ["M9", 49.860, 57.560], ["M9", 49.860, 59.160], ["M9", 49.860, 60.760], ["M9", 49.860, 62.360], ["M9", 49.860, 63.960], ["M9", 49.860, 65.560], ["M9", 49.860, 67.160], ["M9", 49.860, 68.760], ["M9", 44.460, 54.360], ["M9", 44.460, 55.960], ["M9", 44.460, 57.560], ["M9", 44.460, 59.160], ["M9", 44.460, 60.760], ["M9", 44.460, 62.360], ["M9", 44.460, 63.960], ["M9", 44.460, 65.560], ["M9", 44.460, 67.160], ["M9", 44.460, 68.760], ["M9", 55.260, 140.760], ["M9", 55.260, 142.360], ["M9", 55.260, 143.960], ["M9", 55.260, 145.560], ["M9", 55.260, 147.160], ["M9", 55.260, 148.760], ["M9", 55.260, 150.360], ["M9", 55.260, 151.960], ["M9", 55.260, 153.560], ["M9", 55.260, 155.160], ["M9", 49.860, 140.760], ["M9", 49.860, 142.360], ["M9", 49.860, 143.960], ["M9", 49.860, 145.560], ["M9", 49.860, 147.160], ["M9", 49.860, 148.760], ["M9", 49.860, 150.360], ["M9", 49.860, 151.960], ["M9", 49.860, 153.560], ["M9", 49.860, 155.160], ["M9", 44.460, 140.760], ["M9", 44.460, 142.360], ["M9", 44.460, 143.960], ["M9", 44.460, 145.560], ["M9", 44.460, 147.160], ["M9", 44.460, 148.760], ["M9", 44.460, 150.360], ["M9", 44.460, 151.960], ["M9", 44.460, 153.560], ["M9", 44.460, 155.160], ["M9", 98.460, 11.160], ["M9", 98.460, 12.760], ["M9", 98.460, 14.360], ["M9", 98.460, 15.960], ["M9", 98.460, 17.560], ["M9", 98.460, 19.160], ["M9", 98.460, 20.760], ["M9", 98.460, 22.360], ["M9", 98.460, 23.960], ["M9", 98.460, 25.560], ["M9", 93.060, 11.160], ["M9", 93.060, 12.760], ["M9", 93.060, 14.360], ["M9", 93.060, 15.960], ["M9", 93.060, 17.560], ["M9", 93.060, 19.160], ["M9", 93.060, 20.760], ["M9", 93.060, 22.360], ["M9", 93.060, 23.960], ["M9", 93.060, 25.560], ["M9", 87.660, 11.160], ["M9", 87.660, 12.760], ["M9", 87.660, 14.360], ["M9", 87.660, 15.960], ["M9", 87.660, 17.560], ["M9", 87.660, 19.160], ["M9", 87.660, 20.760], ["M9", 87.660, 22.360], ["M9", 87.660, 23.960], ["M9", 87.660, 25.560], ["M9", 98.460, 97.560], ["M9", 98.460, 99.160], ["M9", 98.460, 100.760], ["M9", 98.460, 102.360], ["M9", 98.460, 103.960], ["M9", 98.460, 105.560], ["M9", 98.460, 107.160], ["M9", 98.460, 108.760], ["M9", 98.460, 110.360], ["M9", 98.460, 111.960], ["M9", 93.060, 97.560], ["M9", 93.060, 99.160], ["M9", 93.060, 100.760], ["M9", 93.060, 102.360], ["M9", 93.060, 103.960], ["M9", 93.060, 105.560], ["M9", 93.060, 107.160], ["M9", 93.060, 108.760], ["M9", 93.060, 110.360], ["M9", 93.060, 111.960], ["M9", 87.660, 97.560], ["M9", 87.660, 99.160], ["M9", 87.660, 100.760], ["M9", 87.660, 102.360], ["M9", 87.660, 103.960], ["M9", 87.660, 105.560], ["M9", 87.660, 107.160], ["M9", 87.660, 108.760], ["M9", 87.660, 110.360], ["M9", 87.660, 111.960], ["M9", 141.660, 54.360], ["M9", 141.660, 55.960], ["M9", 141.660, 57.560], ["M9", 141.660, 59.160], ["M9", 141.660, 60.760], ["M9", 141.660, 62.360], ["M9", 141.660, 63.960], ["M9", 141.660, 65.560], ["M9", 141.660, 67.160], ["M9", 141.660, 68.760], ["M9", 136.260, 54.360], ["M9", 136.260, 55.960], ["M9", 136.260, 57.560], ["M9", 136.260, 59.160], ["M9", 136.260, 60.760], ["M9", 136.260, 62.360], ["M9", 136.260, 63.960], ["M9", 136.260, 65.560], ["M9", 136.260, 67.160], ["M9", 136.260, 68.760], ["M9", 130.860, 54.360], ["M9", 130.860, 55.960], ["M9", 130.860, 57.560], ["M9", 130.860, 59.160], ["M9", 130.860, 60.760], ["M9", 130.860, 62.360], ["M9", 130.860, 63.960], ["M9", 130.860, 65.560], ["M9", 130.860, 67.160], ["M9", 130.860, 68.760], ["M9", 141.660, 140.760], ["M9", 141.660, 142.360], ["M9", 141.660, 143.960], ["M9", 141.660, 145.560], ["M9", 141.660, 147.160], ["M9", 141.660, 148.760], ["M9", 141.660, 150.360], ["M9", 141.660, 151.960], ["M9", 141.660, 153.560], ["M9", 141.660, 155.160], ["M9", 136.260, 140.760], ["M9", 136.260, 142.360], ["M9", 136.260, 143.960], ["M9", 136.260, 145.560], ["M9", 136.260, 147.160], ["M9", 136.260, 148.760], ["M9", 136.260, 150.360], ["M9", 136.260, 151.960], ["M9", 136.260, 153.560], ["M9", 136.260, 155.160], ["M9", 130.860, 140.760], ["M9", 130.860, 142.360], ["M9", 130.860, 143.960], ["M9", 130.860, 145.560], ["M9", 130.860, 147.160], ["M9", 130.860, 148.760], ["M9", 130.860, 150.360], ["M9", 130.860, 151.960], ["M9", 130.860, 153.560], ["M9", 130.860, 155.160], ["M9", 184.860, 11.160], ["M9", 184.860, 12.760], ["M9", 184.860, 14.360], ["M9", 184.860, 15.960], ["M9", 184.860, 17.560], ["M9", 184.860, 19.160], ["M9", 184.860, 20.760], ["M9", 184.860, 22.360], ["M9", 184.860, 23.960], ["M9", 184.860, 25.560], ["M9", 179.460, 11.160], ["M9", 179.460, 12.760], ["M9", 179.460, 14.360], ["M9", 179.460, 15.960], ["M9", 179.460, 17.560], ["M9", 179.460, 19.160], ["M9", 179.460, 20.760], ["M9", 179.460, 22.360], ["M9", 179.460, 23.960], ["M9", 179.460, 25.560], ["M9", 174.060, 11.160], ["M9", 174.060, 12.760], ["M9", 174.060, 14.360], ["M9", 174.060, 15.960], ["M9", 174.060, 17.560], ["M9", 174.060, 19.160], ["M9", 174.060, 20.760], ["M9", 174.060, 22.360], ["M9", 174.060, 23.960], ["M9", 174.060, 25.560], ["M9", 184.860, 97.560], ["M9", 184.860, 99.160], ["M9", 184.860, 100.760], ["M9", 184.860, 102.360], ["M9", 184.860, 103.960], ["M9", 184.860, 105.560], ["M9", 184.860, 107.160], ["M9", 184.860, 108.760], ["M9", 184.860, 110.360], ["M9", 184.860, 111.960], ["M9", 179.460, 97.560], ["M9", 179.460, 99.160], ["M9", 179.460, 100.760], ["M9", 179.460, 102.360], ["M9", 179.460, 103.960], ["M9", 179.460, 105.560], ["M9", 179.460, 107.160], ["M9", 179.460, 108.760], ["M9", 179.460, 110.360], ["M9", 179.460, 111.960], ["M9", 174.060, 97.560], ["M9", 174.060, 99.160], ["M9", 174.060, 100.760], ["M9", 174.060, 102.360], ["M9", 174.060, 103.960], ["M9", 174.060, 105.560], ["M9", 174.060, 107.160], ["M9", 174.060, 108.760], ["M9", 174.060, 110.360], ["M9", 174.060, 111.960]]
sources.VSS = [["M9", 9.360, 54.360], ["M9", 9.360, 55.960], ["M9", 9.360, 57.560], ["M9", 9.360, 59.160], ["M9", 9.360, 60.760], ["M9", 9.360, 62.360], ["M9", 9.360, 63.960], ["M9", 9.360, 65.560], ["M9", 9.360, 67.160], ["M9", 9.360, 68.760], ["M9", 3.960, 54.360], ["M9", 3.960, 55.960], ["M9", 3.960, 57.560], ["M9", 3.960, 59.160], ["M9", 3.960, 60.760], ["M9", 3.960, 62.360], ["M9", 3.960, 63.960], ["M9", 3.960, 65.560], ["M9", 3.960, 67.160], ["M9", 3.960, 68.760], ["M9", 9.360, 140.760], ["M9", 9.360, 142.360], ["M9", 9.360, 143.960], ["M9", 9.360, 145.560], ["M9", 9.360, 147.160], ["M9", 9.360, 148.760], ["M9", 9.360, 150.360], ["M9", 9.360, 151.960], ["M9", 9.360, 153.560], ["M9", 9.360, 155.160], ["M9", 3.960, 140.760], ["M9", 3.960, 142.360], ["M9", 3.960, 143.960], ["M9", 3.960, 145.560], ["M9", 3.960, 147.160], ["M9", 3.960, 148.760], ["M9", 3.960, 150.360], ["M9", 3.960, 151.960], ["M9", 3.960, 153.560], ["M9", 3.960, 155.160], ["M9", 52.560, 11.160], ["M9", 52.560, 12.760], ["M9", 52.560, 14.360], ["M9", 52.560, 15.960], ["M9", 52.560, 17.560], ["M9", 52.560, 19.160], ["M9", 52.560, 20.760], ["M9", 52.560, 22.360], ["M9", 52.560, 23.960], ["M9", 52.560, 25.560], ["M9", 47.160, 11.160], ["M9", 47.160, 12.760], ["M9", 47.160, 14.360], ["M9", 47.160, 15.960], ["M9", 47.160, 17.560], ["M9", 47.160, 19.160], ["M9", 47.160, 20.760], ["M9", 47.160, 22.360], ["M9", 47.160, 23.960], ["M9", 47.160, 25.560], ["M9", 41.760, 11.160], ["M9", 41.760, 12.760], ["M9", 41.760, 14.360], ["M9", 41.760, 15.960], ["M9", 41.760, 17.560], ["M9", 41.760, 19.160], ["M9", 41.760, 20.760], ["M9", 41.760, 22.360], ["M9", 41.760, 23.960], ["M9", 41.760, 25.560], ["M9", 52.560, 97.560], ["M9", 52.560, 99.160], ["M9", 52.560, 100.760], ["M9", 52.560, 102.360], ["M9", 52.560, 103.960], ["M9", 52.560, 105.560], ["M9", 52.560, 107.160], ["M9", 52.560, 108.760], ["M9", 52.560, 110.360], ["M9", 52.560, 111.960], ["M9", 47.160, 97.560], ["M9", 47.160, 99.160], ["M9", 47.160, 100.760], ["M9", 47.160, 102.360], ["M9", 47.160, 103.960], ["M9", 47.160, 105.560], ["M9", 47.160, 107.160], ["M9", 47.160, 108.760], ["M9", 47.160, 110.360], ["M9", 47.160, 111.960], ["M9", 41.760, 97.560], ["M9", 41.760, 99.160], ["M9", 41.760, 100.760], ["M9", 41.760, 102.360], ["M9", 41.760, 103.960], ["M9", 41.760, 105.560], ["M9", 41.760, 107.160], ["M9", 41.760, 108.760], ["M9", 41.760, 110.360], ["M9", 41.760, 111.960], ["M9", 95.760, 54.360], ["M9", 95.760, 55.960], ["M9", 95.760, 57.560], ["M9", 95.760, 59.160], ["M9", 95.760, 60.760], ["M9", 95.760, 62.360], ["M9", 95.760, 63.960], ["M9", 95.760, 65.560], ["M9", 95.760, 67.160], ["M9", 95.760, 68.760], ["M9", 90.360, 54.360], ["M9", 90.360, 55.960], ["M9", 90.360, 57.560], ["M9", 90.360, 59.160], ["M9", 90.360, 60.760], ["M9", 90.360, 62.360], ["M9", 90.360, 63.960], ["M9", 90.360, 65.560], ["M9", 90.360, 67.160], ["M9", 90.360, 68.760], ["M9", 95.760, 140.760], ["M9", 95.760, 142.360], ["M9", 95.760, 143.960], ["M9", 95.760, 145.560], ["M9", 95.760, 147.160], ["M9", 95.760, 148.760], ["M9", 95.760, 150.360], ["M9", 95.760, 151.960], ["M9", 95.760, 153.560], ["M9", 95.760, 155.160], ["M9", 90.360, 140.760], ["M9", 90.360, 142.360], ["M9", 90.360, 143.960], ["M9", 90.360, 145.560], ["M9", 90.360, 147.160], ["M9", 90.360, 148.760], ["M9", 90.360, 150.360], ["M9", 90.360, 151.960], ["M9", 90.360, 153.560], ["M9", 90.360, 155.160], ["M9", 138.960, 11.160], ["M9", 138.960, 12.760], ["M9", 138.960, 14.360], ["M9", 138.960, 15.960], ["M9", 138.960, 17.560], ["M9", 138.960, 19.160], ["M9", 138.960, 20.760], ["M9", 138.960, 22.360], ["M9", 138.960, 23.960], ["M9", 138.960, 25.560], ["M9", 133.560, 11.160], ["M9", 133.560, 12.760], ["M9", 133.560, 14.360], ["M9", 133.560, 15.960], ["M9", 133.560, 17.560], ["M9", 133.560, 19.160], ["M9", 133.560, 20.760], ["M9", 133.560, 22.360], ["M9", 133.560, 23.960], ["M9", 133.560, 25.560], ["M9", 138.960, 97.560], ["M9", 138.960, 99.160], ["M9", 138.960, 100.760], ["M9", 138.960, 102.360], ["M9", 138.960, 103.960], ["M9", 138.960, 105.560], ["M9", 138.960, 107.160], ["M9", 138.960, 108.760], ["M9", 138.960, 110.360], ["M9", 138.960, 111.960], ["M9", 133.560, 97.560], ["M9", 133.560, 99.160], ["M9", 133.560, 100.760], ["M9", 133.560, 102.360], ["M9", 133.560, 103.960], ["M9", 133.560, 105.560], ["M9", 133.560, 107.160], ["M9", 133.560, 108.760], ["M9", 133.560, 110.360], ["M9", 133.560, 111.960], ["M9", 182.160, 54.360], ["M9", 182.160, 55.960], ["M9", 182.160, 57.560], ["M9", 182.160, 59.160], ["M9", 182.160, 60.760], ["M9", 182.160, 62.360], ["M9", 182.160, 63.960], ["M9", 182.160, 65.560], ["M9", 182.160, 67.160], ["M9", 182.160, 68.760], ["M9", 176.760, 54.360], ["M9", 176.760, 55.960], ["M9", 176.760, 57.560], ["M9", 176.760, 59.160], ["M9", 176.760, 60.760], ["M9", 176.760, 62.360], ["M9", 176.760, 63.960], ["M9", 176.760, 65.560], ["M9", 176.760, 67.160], ["M9", 176.760, 68.760], ["M9", 171.360, 54.360], ["M9", 171.360, 55.960], ["M9", 171.360, 57.560], ["M9", 171.360, 59.160], ["M9", 171.360, 60.760], ["M9", 171.360, 62.360], ["M9", 171.360, 63.960], ["M9", 171.360, 65.560], ["M9", 171.360, 67.160], ["M9", 171.360, 68.760], ["M9", 182.160, 140.760], ["M9", 182.160, 142.360], ["M9", 182.160, 143.960], ["M9", 182.160, 145.560], ["M9", 182.160, 147.160], ["M9", 182.160, 148.760], ["M9", 182.160, 150.360], ["M9", 182.160, 151.960], ["M9", 182.160, 153.560], ["M9", 182.160, 155.160], ["M9", 176.760, 140.760], ["M9", 176.760, 142.360], ["M9", 176.760, 143.960], ["M9", 176.760, 145.560], ["M9", 176.760, 147.160], ["M9", 176.760, 148.760], ["M9", 176.760, 150.360], ["M9", 176.760, 151.960], ["M9", 176.760, 153.560], ["M9", 176.760, 155.160], ["M9", 171.360, 140.760], ["M9", 171.360, 142.360], ["M9", 171.360, 143.960], ["M9", 171.360, 145.560], ["M9", 171.360, 147.160], ["M9", 171.360, 148.760], ["M9", 171.360, 150.360], ["M9", 171.360, 151.960], ["M9", 171.360, 153.560], ["M9", 171.360, 155.160]]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# PORTS BEYOND THE LIMITS
# In functional mode each chain end is timed against the clock of the flops at that end, with half the
# core_clk period, because the tester's scan pins sit beside the core clock pin on the south edge.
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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the APB segment joins a core chain, added by the layout's scan stitch"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 64 bytes of INCR beats of 16 bytes, and writes use one ID, so these AXI fields are fixed"

[[allow]]
what = "unread_input"
names = ["in_bytes[4]"]
reason = "16 is the only legal in_bytes value with bit 4 set, and it is also the only one with bits 3 to 0 at 0, so the low four bits decide"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "axi_bid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "no register has bits 18 to 12, protection is not checked, writes use one ID, and only the error bit of a response is used"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin is released through the reset synchronizer of its own domain. The synchronized reset asserts without a clock edge and, apart from the APB request that the next entry covers, reaches only state of its own domain that the reset discards, and the handshake outputs that the interface gates at once (in_ready, out_valid, apb_pready and the AXI valids and readies). The spill FIFOs keep their pointers and words until the reset handshake clears them, and no pointer, word or enable of theirs takes the synchronized reset, because both sides follow the registered handshake state"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stages[1]"]
modes = ["func"]
reason = "the synchronized APB reset clears the request before it crosses, and reaches the core only through the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_regs.u_core_end.acknowledge", "u_regs.u_core_end.core_ready", "u_fifo_reset.core_state", "u_fifo_reset.mem_state",
        "u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_wdata_fifo.wr_gray", "u_wdata_fifo.rd_gray",
        "u_rdata_fifo.wr_gray", "u_rdata_fifo.rd_gray", "u_done_fifo.wr_gray", "u_done_fifo.rd_gray"]
gated_by = ["u_fifo_reset.core_state", "u_fifo_reset.mem_state"]
reason = "four-phase APB request and acknowledge, the FIFO reset handshake and the Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_wdata_fifo.storage", "u_rdata_fifo.storage", "u_done_fifo.storage"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and is not written again before the synchronized read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_write", "u_bridge.request_wdata", "u_bridge.request_strb"]
reason = "held stable from before the request rises until the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_end.response_rdata", "u_regs.u_core_end.response_error"]
reason = "held stable from before the acknowledge rises until the synchronized request falls"

# FROZEN
# Release 1.1 is a whole run of the flow on the patched RTL, so only what the top sees of release 1.0 stays:
# the ports, their pins and order, and the outline.
[frozen]
start = "build/flow/eco/rbm.def"
keep = ["ports", "pins", "pin_order", "outline"]
