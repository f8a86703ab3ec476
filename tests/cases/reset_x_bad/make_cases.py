# Writes the netlist that the reset X check must refuse into the folder given (default: here). in_ready comes
# from a flop that the core reset clears, so it is known after reset and ends initialization at once, and
# out_gap from a toggling flop without reset, which stays X. The other control outputs are tied.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from bad_netlist import L, write_netlist  # noqa: E402

cells = [" TIELOx1%s tie_low (.L(TIELO_net));" % L,
         " TIEHIx1%s tie_high (.H(TIEHI_net));" % L,
         " DFFHQNx1%s ready_flop (.CLK(core_clk), .D(core_rst_n), .QN(ready_n));" % L,
         " INVx1%s ready_buffer (.A(ready_n), .Y(in_ready));" % L,
         " DFFHQNx1%s gap_flop (.CLK(core_clk), .D(gap_n), .QN(gap_n));" % L,
         " BUFx2%s gap_buffer (.A(gap_n), .Y(out_gap));" % L]
for name in ["out_valid", "out_start", "out_end", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_arvalid",
             "apb_pslverr"]:
    cells.append(" BUFx2%s %s_buffer (.A(TIELO_net), .Y(%s));" % (L, name, name))
for name in ["axi_bready", "axi_rready", "apb_pready"]:
    cells.append(" BUFx2%s %s_buffer (.A(TIEHI_net), .Y(%s));" % (L, name, name))

write_netlist("reset_x_bad/make_cases.py", ["TIELO_net", "TIEHI_net", "ready_n", "gap_n"], cells)
