include = "signoff/rbm_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# The patched RTL and bench are the copy that make flow-eco1 builds under build/eco1.
[files]
synth = "build/eco1/synth/rbm.v"
def = "build/eco1/layout/rbm.def"
gds = "build/eco1/layout/rbm.gds"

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
reason = "each reset pin is released through the reset synchronizer of its own domain"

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
# The ECO starts from release 1.0's routed database, whose DEF the release's own stages rebuild.
[frozen]
start = "build/flow/eco/rbm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Every name after the new flops is the output of 'python3 scripts/eco_except.py --start build/flow/eco/rbm.def
# --eco build/eco1/layout/rbm.def', to be written again whenever the patch changes.
except = ["u_allocator.chainq_left*", "u_ingress.fq_one*", "u_ingress.dec_drop_one_q*", "u_ingress.offer_*",
          "_056496_", "_060532_", "_078891_", "_079242_", "rebuffer5647", "u_allocator.cache_count\\[3\\]$_SDFF_PP0_",
          "u_allocator.linked$_SDFFE_PP0P_", "u_allocator.walk_wait$_SDFF_PP0_", "_057323_", "_057340_", "_058757_",
          "_058758_", "_058759_", "_058760_", "_058761_", "_058762_", "_058763_", "_058764_", "_058765_", "_058766_",
          "_058767_", "_058768_", "_058769_", "_058770_", "_058771_", "_058772_", "_058773_", "_058774_", "_058775_",
          "_058776_", "_058795_", "_058796_", "_059421_", "_060500_", "_060501_", "_061539_", "_061540_", "_061541_",
          "_061542_", "_061543_", "_061544_", "_061545_", "_064501_", "_066769_", "_068305_", "_068306_", "_068334_",
          "_068335_", "_069687_", "_069688_", "_069689_", "_069690_", "_069691_", "_069692_", "_069693_", "_069694_",
          "_069711_", "_069712_", "_069713_", "_069714_", "_069715_", "_069716_", "_069717_", "_069718_", "_069719_",
          "_069720_", "_069721_", "_069722_", "_069723_", "_069766_", "_069767_", "_069768_", "_069769_", "_070393_",
          "_071563_", "_071681_", "_071682_", "_071683_", "_071684_", "_071685_", "_071686_", "_071687_", "_071688_",
          "_071689_", "_071690_", "_071691_", "_071692_", "_071693_", "_071694_", "_071695_", "_071696_", "_071697_",
          "_071698_", "_072192_", "_072352_", "_072353_", "_072354_", "_072356_", "_072357_", "_072358_", "_072359_",
          "_072360_", "_072361_", "_072362_", "_072363_", "_072364_", "_072365_", "_072366_", "_072367_", "_072368_",
          "_072369_", "_072370_", "_072371_", "_072372_", "_072373_", "_072374_", "_072375_", "_072376_", "_072377_",
          "_072378_", "_072379_", "_072380_", "_072381_", "_072382_", "_072989_", "_074674_", "_074675_", "_074796_",
          "_074797_", "_074798_", "_074799_", "_074800_", "_074801_", "_075140_", "_075186_", "_075187_", "_075188_",
          "_075189_", "_075195_", "_075196_", "_075291_", "_075292_", "_075293_", "_075294_", "_075295_", "_075296_",
          "_075297_", "_075298_", "_075299_", "_075300_", "_075301_", "_075302_", "_079225_", "_079226_", "_079227_",
          "_079228_", "_079229_", "_079230_", "_079231_", "_079232_", "_079233_", "_079234_", "_079235_", "_079236_",
          "_079237_", "_079238_", "_079239_", "_079240_", "_079249_", "_079255_", "_079257_", "_079641_", "_079642_",
          "_079643_", "_079644_", "_079841_", "_079842_", "_079843_", "_079844_", "_079848_", "_079849_", "_079850_",
          "_081759_", "_081760_", "_081966_", "_081967_", "_081968_", "_081969_", "_081970_", "_081971_", "_081972_",
          "_082251_", "_082428_", "_082429_", "_082437_", "_082438_", "_082439_", "_082440_", "_082441_", "_082442_",
          "_082443_", "_082444_", "_082508_", "_082509_", "_082510_", "_082511_", "_082512_", "_082513_", "_082514_",
          "_082515_", "_082516_", "_082517_", "_082518_", "_082519_", "_082520_", "_082521_", "_082522_", "_082523_",
          "_082524_", "_082525_", "_082526_", "_082527_", "_082528_", "_082529_", "_082530_", "_082531_", "_082532_",
          "_082533_", "_082534_", "_082535_", "_082536_", "_082537_", "_082538_", "_082539_", "_082703_", "_082704_",
          "_082705_", "_082706_", "_082707_", "_085888_", "_085963_", "_085964_", "_085965_", "_085966_", "_085967_",
          "_085968_", "_085969_", "_085970_", "_086535_", "_086536_", "_086537_", "_086538_", "_086539_", "_086540_",
          "_086541_", "_086542_", "_086543_", "_086544_", "_086545_", "_086546_", "_086547_", "_087185_", "_087192_",
          "_087538_", "_087539_", "_087540_", "_087541_", "_087623_", "_087624_", "_087625_", "_087626_", "_087627_",
          "_088994_", "_088995_", "_088996_", "_088997_", "_088998_", "_088999_", "_089000_", "_089001_", "_089002_",
          "_089003_", "_089007_", "_089009_", "_089017_", "_089063_", "_089064_", "_089068_", "_089069_", "_089070_",
          "_089071_", "_089072_", "_089077_", "_089078_", "_089079_", "_089213_", "_089214_", "_089215_", "_089216_",
          "_089217_", "_089218_", "_089219_", "_089220_", "_089221_", "_089222_", "_091266_", "_091267_", "_091280_",
          "_091304_", "_091305_", "_091306_", "_091307_", "_091308_", "_091312_", "_091313_", "_091314_", "_091315_",
          "_091316_", "_091317_", "_091318_", "_091319_", "_091320_", "_091321_", "_091322_", "_091323_", "_091324_",
          "_091325_", "_091326_", "_091327_", "_091328_", "_091329_", "_091330_", "_091331_", "_091332_", "_091333_",
          "_091334_", "_091335_", "_091336_", "_091337_", "_091338_", "_091339_", "_091340_", "_091341_", "_091342_",
          "_091343_", "_091344_", "_091345_", "_091346_", "_091347_", "_091348_", "_091349_", "_091350_", "_091358_",
          "_091359_", "_091362_", "_091366_", "_091368_", "_091370_", "_091405_", "_091406_", "_091407_", "_093452_",
          "_093453_", "_093860_", "_093861_", "_093865_", "_093866_", "_093883_", "_093892_", "_093894_", "_093896_",
          "_093928_", "_093929_", "_093930_", "_093931_", "_093939_", "_093940_", "_093942_", "_093943_", "_093944_",
          "_093945_", "_093946_", "_093947_", "_093948_", "_093949_", "_093950_", "_093951_", "_093952_", "_093953_",
          "_093954_", "_093957_", "_093958_", "_093959_", "_093960_", "_093961_", "_093962_", "_093963_", "_093964_",
          "_093965_", "_093966_", "_093967_", "_093968_", "_093969_", "_093970_", "_093971_", "_093972_", "_093973_",
          "_093974_", "_093975_", "_093976_", "_093977_", "_093978_", "_093979_", "_093980_", "_093981_", "_093982_",
          "_093983_", "_093984_", "_093985_", "_093986_", "_093987_", "_093988_", "_093989_", "_093990_", "_093991_",
          "_093992_", "_093993_", "_093996_", "_093997_", "_094338_", "_094339_", "_094340_", "_094343_", "_094344_",
          "_094345_", "_094346_", "_094347_", "_094348_", "_094349_", "_094350_", "_094351_", "_094352_", "_094353_",
          "_094354_", "_094355_", "_094356_", "_094357_", "_094358_", "_094359_", "_094360_", "_094361_", "_094362_",
          "_094363_", "_094364_", "_094365_", "_094366_", "_094369_", "_094370_", "_094371_", "_094372_", "_094373_",
          "_094374_", "_094375_", "_094376_", "_094377_", "_094378_", "_094379_", "_094380_", "_094381_", "_094382_",
          "_094383_", "_094384_", "_094385_", "_094386_", "_094387_", "_094388_", "_094389_", "_094390_", "_094391_",
          "_094392_", "_094393_", "_094394_", "_094395_", "_094396_", "_094397_", "_095544_", "_095545_", "_095546_",
          "_095547_", "_095553_", "_095554_", "_095555_", "_095556_", "_095557_", "_095558_", "_095559_", "_095832_",
          "_095833_", "_095834_", "_095835_", "_095836_", "_095837_", "_095838_", "_095839_", "_095840_", "_095841_",
          "_095842_", "_095843_", "_095844_", "_095845_", "_095846_", "_095847_", "_095848_", "_095849_", "_095850_",
          "_095851_", "_095852_", "_095955_", "_095956_", "_095957_", "_096296_", "_096314_", "_096315_", "_096316_",
          "rebuffer1619", "rebuffer4293", "rebuffer4401"]
reason = "The patch adds 39 flops on the core_clk tree and in the scan chains: u_allocator.chainq_left holds the page bound of each queued chain, u_ingress.fq_one and u_ingress.dec_drop_one_q mark a dropped chain of one page, and the u_ingress.offer registers hold the head of the chain-free queue. The first eight names after them were resized by setup repair and moved by legalization. The rest fed only the old fan-in of the endpoints that the patch changes (the link read port, the chain walker and its queue, the free-page cache, ingress's chain-free queue and the egress release hold); the patch leaves them without a load, and the ECO stage removes them. No other start cell moves, because every cell but the new and resized ones is locked through legalization."

# GOALS OF THE ECO
# Each bound is derived in the notes of the first functional ECO, section Bounds.
[[goal]]
figure = "cells_added"
max = 1174

[[goal]]
figure = "cells_removed"
max = 721

[[goal]]
figure = "cells_resized"
max = 454

[[goal]]
figure = "cells_moved"
max = 454

[[goal]]
figure = "nets_rerouted"
max = 12606
