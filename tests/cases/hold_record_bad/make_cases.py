# Writes a small layout and sign-off report folders for the hold record into the folder given: good/ must
# pass with the classes of expected.tsv, and each of no_shift_hold/, unparsed_slack/ and other_layout/ must
# be refused. The layout has one hold chain of every class, one chain of two cells, and a port buffer that
# is not a hold cell.
import hashlib
import json
import shutil
import sys
from pathlib import Path

L = "_ASAP7_75t_L"
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else ".")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# LAYOUT
cells = [
    ("src_sram", "DFFHQNx1"), ("src_gate", "DFFHQNx1"), ("gate", "ICGx1"), ("port_buffer", "BUFx2"),
    ("dst_port", "DFFHQNx1"), ("src_scan", "SDFHx1"), ("dst_scan", "SDFHx1"), ("src_mem", "DFFHQNx1"),
    ("dst_core", "DFFHQNx1"), ("src_sync", "DFFHQNx1"), ("u_sync.first_stage[0]$_DFF_P_", "DFFHQNx1"),
    ("src_other", "DFFHQNx1"), ("logic", "NAND2xp5"), ("dst_other", "DFFHQNx1"),
]
hold = ["hold0", "hold1", "hold2", "hold3", "hold4", "hold5", "hold6", "hold7"]
expected = {"hold0": "SRAM inputs", "hold1": "clock-gate enables", "hold2": "port inputs", "hold3": "scan hops",
            "hold4": "scan hops", "hold5": "crossings and synchronizers", "hold6": "crossings and synchronizers",
            "hold7": "other"}
nets = [
    ("n_sram", ["src_sram QN", "hold0 A"]), ("n_sram_d", ["hold0 Y", "u_ram wd_in[0]"]),
    ("n_gate", ["src_gate QN", "hold1 A"]), ("n_gate_d", ["hold1 Y", "gate ENA"]),
    ("d_in", ["PIN d_in", "port_buffer A"]), ("n_port", ["port_buffer Y", "hold2 A"]),
    ("n_port_d", ["hold2 Y", "dst_port D"]),
    ("n_scan", ["src_scan QN", "hold3 A"]), ("n_scan_1", ["hold3 Y", "hold4 A"]),
    ("n_scan_d", ["hold4 Y", "dst_scan SI"]),
    ("n_cross", ["src_mem QN", "hold5 A"]), ("n_cross_d", ["hold5 Y", "dst_core D"]),
    ("n_sync", ["src_sync QN", "hold6 A"]), ("n_sync_d", ["hold6 Y", "u_sync.first_stage[0]$_DFF_P_ D"]),
    ("n_other", ["src_other QN", "logic A"]), ("n_other_1", ["logic Y", "hold7 A"]),
    ("n_other_d", ["hold7 Y", "dst_other D"]),
]

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rbm ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( 60000 60000 ) ;"]
for row in range(20):
    lines.append("ROW ROW_%d asap7sc7p5t 1080 %d %s DO 1000 BY 1 STEP 54 0 ;"
                 % (row, 1080 + 270 * row, "FS" if row % 2 else "N"))
components = [(name, master + L) for name, master in cells] + [(name, "HB1xp67" + L) for name in hold]
lines.append("COMPONENTS %d ;" % (len(components) + 1))
for index, (name, master) in enumerate(components):
    lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (escape(name), master, 2000 + 1500 * index,
                                                         1080 + 540 * (index % 10)))
lines.append("    - u_ram fakeram_256x64 + FIXED ( 30000 10000 ) N ;")
lines.append("END COMPONENTS")
lines += ["PINS 1 ;", "    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL",
          "      + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 1000 0 ) N ;", "END PINS"]
lines.append("NETS %d ;" % len(nets))
for name, members in nets:
    joined = " ".join("( %s %s )" % (escape(member.rsplit(" ", 1)[0]), member.rsplit(" ", 1)[1]) for member in members)
    lines.append("    - %s %s + USE SIGNAL ;" % (name, joined))
lines += ["END NETS", "END DESIGN"]
OUT.mkdir(parents=True, exist_ok=True)
layout = OUT / "rbm.def"
layout.write_text("\n".join(lines) + "\n")
(OUT / "expected.tsv").write_text("".join("%s\t%s\n" % item for item in sorted(expected.items())))

# SIGN-OFF REPORT
paths = {
    "func": [("src_scan", "dst_scan/SI", "core_clk", 0.0124), ("src_other", "dst_other/D", "core_clk", 0.0150)],
    "shift": [("d_in", "dst_port/D", "scan_clk", 0.0061), ("src_mem", "dst_core/D", "scan_clk", 0.0093)],
}


def hold_report(mode, shift):
    text = ["[WARNING STA-1010] No common period was found between clocks core_clk and mem_clk."]
    for start, end, group, slack in paths[mode]:
        value = slack + shift
        text += ["Startpoint: %s" % start, "            (rising edge-triggered flip-flop clocked by %s)" % group,
                 "Endpoint: %s" % end.split("/")[0],
                 "          (rising edge-triggered flip-flop clocked by %s)" % group,
                 "Path Group: %s" % group, "Path Type: min", "",
                 "Fanout       Cap      Slew     Delay      Time   Description", "-" * 85,
                 "                              0.0000    0.0000   clock %s (rise edge)" % group,
                 "                    0.0171    0.0301    0.1318 v %s/QN (DFFHQNx1%s)" % (start, L),
                 "                    0.0171    0.0001    0.1319 v %s (DFFHQNx1%s)" % (end, L),
                 "                                        0.1319   data arrival time", "",
                 "                              0.0047    0.1173   library hold time",
                 "                                        0.1173   data required time", "-" * 85,
                 "                                        %.4f   slack (MET)" % value, "", ""]
    return "\n".join(text) + "\n"


def timing_table(mode, shift):
    rows = ["sdc\tset_input_delay\t0.000000\t-clock\tclocks:core_clk\t-min\t-add_delay\tports:d_in",
            "cell\tICGx1%s\t0.01\tgate" % L]
    for name in ("src_sram", "src_gate", "dst_port", "src_scan", "dst_scan", "dst_core", "src_sync",
                 "u_sync.first_stage[0]$_DFF_P_", "src_other", "dst_other"):
        rows.append("sink\t%s\t%s/CLK\t0.15" % ("core_clk" if mode == "func" else "scan_clk", name))
    if mode == "func":
        rows.append("sink\tmem_clk\tsrc_mem/CLK\t0.13")
    for start, end, _, slack in paths[mode]:
        rows.append("slack\tmin\thold\t0\t%.6f\t%s\t%s" % (slack + shift, end, start if "/" in start or start == "d_in"
                                                             else start + "/QN"))
    rows.append("slack\tmax\tsetup\t0\t%.6f\tgate/ENA\tsrc_gate/QN" % (0.4 + shift))
    rows.append("slack\tmin\thold\t0\t%.6f\tgate/ENA\tsrc_gate/QN" % (0.1 + shift))
    rows.append("end")
    return "\n".join(rows) + "\n"


def report_folder(name):
    folder = OUT / name
    shutil.rmtree(folder, ignore_errors=True)
    items = []
    for mode in ("func", "shift"):
        for corner, shift in (("SS", 0.02), ("FF", 0.0)):
            timing = folder / "timing" / mode / corner
            timing.mkdir(parents=True)
            (timing / "hold.rpt").write_text(hold_report(mode, shift))
            (timing / "sta.tsv").write_text(timing_table(mode, shift))
            start, end, _, slack = min(paths[mode], key=lambda item: item[3])
            items.append({"name": "hold/%s/%s" % (mode, corner), "status": "pass",
                          "text": "%g ns (at least 0), %s to %s" % (slack + shift, start, end)})
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    report = {"checks": {"slack": {"status": "pass", "items": items}}, "inputs": {"build/flow/eco/rbm.def": digest}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return folder


report_folder("good")

# The shift hold report at FF holds no path.
folder = report_folder("no_shift_hold")
(folder / "timing/shift/FF/hold.rpt").write_text(hold_report("shift", 0.0).split("Startpoint:")[0])

# A slack row of the functional table at SS without a number.
folder = report_folder("unparsed_slack")
table = folder / "timing/func/SS/sta.tsv"
table.write_text(table.read_text().replace("slack\tmax\tsetup\t0\t0.420000", "slack\tmax\tsetup\t0\tn/a"))

# A report made on another layout.
folder = report_folder("other_layout")
report = json.loads((folder / "report.json").read_text())
report["inputs"]["build/flow/eco/rbm.def"] = "0" * 64
(folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
