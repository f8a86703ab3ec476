include = "signoff/rbm.limits.toml"
design = "design.json"
patience = 3

# A whole run can be pointed at a saved copy of the layout with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/rbm.v"
def = "$layout/eco/rbm.def"
gds = "$layout/eco/rbm.gds"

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
