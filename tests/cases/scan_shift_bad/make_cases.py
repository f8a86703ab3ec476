# Writes the stitched netlist and chain list that the scan shift check must refuse into the folder given
# (default: here). Chains 0, 1, 4 and 7 are sound, and chain 1 has a lockup latch ahead of two apb flops.
# Chain 2 skips its flop at position 2, chain 3 holds a flop that the list leaves out, chain 5 has a flop
# whose SE is tied low, and chain 6 is clocked behind a clock gate with an open enable, so it shifts X.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from bad_netlist import L, write_netlist  # noqa: E402


def flop(name, clock, scan_in, scan_enable, data="TIELO_net"):
    return " SDFHx1%s %s (.CLK(%s), .D(%s), .SE(%s), .SI(%s), .QN(%s_q));" % (
        L, name, clock, data, scan_enable, scan_in, name)


cells = [" TIELOx1%s tie_low (.L(TIELO_net));" % L,
         " BUFx4%s clock_buffer (.A(scan_clk), .Y(scan_gclk));" % L,
         " ICGx1%s open_gate (.CLK(scan_gclk), .ENA(open_enable), .SE(TIELO_net), .GCLK(gated_clk));" % L]
rows = []
for chain in range(8):
    previous = "scan_in[%d]" % chain
    members = ["c%d_f%d" % (chain, position) for position in range(5)]
    if chain == 3:
        members.insert(3, "c3_extra")
    listed = [member for member in members if member != "c3_extra"]
    for position, name in enumerate(members):
        clock = "gated_clk" if chain == 6 and position >= 2 else "scan_gclk"
        enable = "TIELO_net" if chain == 5 and position == 3 else "scan_en"
        if chain == 2 and position == 2:
            cells.append(flop(name, clock, "TIELO_net", enable))
            continue
        if chain == 1 and position == 3:
            cells.append(" DLLx1%s scan_lockup_1 (.CLK(scan_gclk), .D(%s), .Q(scan_lockup_1_q));" % (L, previous))
            previous = "scan_lockup_1_q"
        cells.append(flop(name, clock, previous, enable))
        previous = name + "_q"
    cells.append(" BUFx2%s scan_out_buffer_%d (.A(%s), .Y(scan_out[%d]));" % (L, chain, previous, chain))
    position = 0
    for name in listed:
        if chain == 1 and name == "c1_f3":
            rows.append("1\t%d\tlockup\tscan_lockup_1\tlatch" % position)
            position += 1
        domain = "apb" if chain == 1 and name in ("c1_f3", "c1_f4") else "core"
        rows.append("%d\t%d\t%s\t%s\tflop" % (chain, position, domain, name))
        position += 1

folder = write_netlist("scan_shift_bad/make_cases.py",
                       ["TIELO_net", "scan_gclk", "gated_clk", "open_enable", "scan_lockup_1_q"], cells)
with open(os.path.join(folder, "chains.tsv"), "w") as file:
    file.write("\n".join(["chain\tposition\tdomain\tinstance\tkind"] + rows) + "\n")
