#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan plan of the RBM slice."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# PLAN
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
ASPECT_RANGE = (1.1, 1.3)
CHANNEL_RANGE_UM = (8.0, 12.0)
CHAINS = 8
CHAIN_SPREAD = 1.25          # longest chain over shortest
TOP_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = {"M8", "M9"}
UPRIGHT = {"N", "FN"}        # R0 and MY
PORT_SIDES = [
    (r"in_.*", "west"),
    (r"out_.*", "east"),
    (r"axi_.*|mem_clk|mem_rst_n", "north"),
    (r"apb_.*|scan_.*|core_clk|core_rst_n", "south"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "SN", "CON"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.components = {}     # name: (master, x, y, orient, status)
        self.pins = {}           # name: (layer, x, y)
        self.pin_directions = {}
        self.nets = {}           # name: [(instance or PIN, pin)]
        self.special_layers = defaultdict(set)
        self.routed_layers = set()


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r"^\s*-\s", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        layout.dbu = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(int(value) / layout.dbu for value in die.groups())

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if placed:
            status, x, y, orient = placed.groups()
            layout.components[words[0]] = (words[1], int(x) / layout.dbu, int(y) / layout.dbu, orient, status)
        else:
            layout.components[words[0]] = (words[1], None, None, None, "UNPLACED")

    for item in statements(text, "PINS"):
        name = item.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        layout.pin_directions[name] = direction.group(1) if direction else None
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if layer and placed:
            layout.pins[name] = (layer.group(1), int(placed.group(1)) / layout.dbu, int(placed.group(2)) / layout.dbu)
        else:
            layout.pins[name] = (None, None, None)

    for item in statements(text, "NETS"):
        name = item.split()[0]
        head = item.split("+")[0]
        layout.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            layout.routed_layers.add(layer)

    for item in statements(text, "SPECIALNETS"):
        name = item.split()[0]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", item):
            layout.special_layers[layer].add(name)
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(os.path.expandvars(path)) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def box(layout, sizes, name):
    master, x, y, orient, _ = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(check, layout, sizes, settings, macros):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, *_rest) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    check.expect(abs(settings["utilization"] - UTILIZATION) < 1e-6,
                 "settings: utilization target %.3f, plan %.2f" % (settings["utilization"], UTILIZATION))
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization %.3f, plan %.2f within %.2f" % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "core aspect %.3f outside %s" % (aspect, ASPECT_RANGE))
    print("utilization %.3f, core %.2f x %.2f um, %d macros" %
          (utilization, core[2] - core[0], core[3] - core[1], len(macros)))


def check_macros(check, layout, sizes, settings, macros):
    banks = {}
    desc = []
    files = []
    for name in macros:
        master = layout.components[name][0]
        orient = layout.components[name][3]
        check.expect(orient in UPRIGHT, "macro %s is %s, only R0 and MY are allowed" % (name, orient))
        found = re.search(r"bank\W*(\d)\W.*_(lo|hi)\b", name)
        if master == "fakeram_256x64" and found:
            banks[(int(found.group(1)), found.group(2))] = name
        elif master == "fakeram_256x64":
            desc.append(name)
        else:
            files.append(name)
    if not check.expect(len(banks) == 8 and len(desc) == 1 and len(files) == 2,
                        "expected 8 bank macros, a descriptor RAM and 2 files; found %d, %d, %d"
                        % (len(banks), len(desc), len(files))):
        return

    core = layout.core
    corners = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}
    for bank, (horizontal, vertical) in corners.items():
        lo = box(layout, sizes, banks[(bank, "lo")])
        hi = box(layout, sizes, banks[(bank, "hi")])
        check.expect(layout.components[banks[(bank, "lo")]][3] == "FN", "bank %d lo must be mirrored (MY)" % bank)
        check.expect(layout.components[banks[(bank, "hi")]][3] == "N", "bank %d hi must be upright (R0)" % bank)
        channel = hi[0] - lo[2]
        check.expect(CHANNEL_RANGE_UM[0] <= channel <= CHANNEL_RANGE_UM[1],
                     "bank %d channel %.2f um outside %s" % (bank, channel, CHANNEL_RANGE_UM))
        near = 2 * settings["halo_um"] + 1.0
        on_side = (abs(lo[0] - core[0]) < near) if horizontal == "west" else (abs(core[2] - hi[2]) < near)
        on_edge = (abs(core[3] - lo[3]) < near) if vertical == "north" else (abs(lo[1] - core[1]) < near)
        check.expect(on_side and on_edge, "bank %d is not at the %s-%s corner" % (bank, vertical, horizontal))

    ram = box(layout, sizes, desc[0])
    bank1 = box(layout, sizes, banks[(1, "lo")])
    check.expect(layout.components[desc[0]][3] == "N", "descriptor RAM must face west (R0)")
    check.expect(abs(core[3] - ram[3]) < 2 * settings["halo_um"] + 1.0 and ram[2] <= bank1[0]
                 and bank1[0] - ram[2] < 4 * settings["halo_um"] + 1.0,
                 "descriptor RAM is not on the north edge beside bank 1")

    left, right = sorted((box(layout, sizes, name), name) for name in files)
    check.expect(layout.components[left[1]][3] == "FN" and layout.components[right[1]][3] == "N",
                 "register files must face each other (left MY, right R0)")
    check.expect(CHANNEL_RANGE_UM[0] <= right[0][0] - left[0][2] <= CHANNEL_RANGE_UM[1],
                 "register file channel %.2f um outside %s" % (right[0][0] - left[0][2], CHANNEL_RANGE_UM))
    bank2 = box(layout, sizes, banks[(2, "hi")])
    bank3 = box(layout, sizes, banks[(3, "lo")])
    check.expect(left[0][1] - core[1] < 2 * settings["halo_um"] + 1.0 and left[0][0] > bank2[2]
                 and right[0][2] < bank3[0], "register files are not on the south edge between banks 2 and 3")


def check_keepouts(check, layout, sizes, settings, macros):
    halo = settings["halo_um"] - 1e-3
    regions = [box(layout, sizes, name) for name in macros]
    inside = []
    for name, (master, x, y, orient, status) in layout.components.items():
        if name in macros or x is None:
            continue
        width, height = sizes[master]
        for left, bottom, right, top in regions:
            if x < right + halo and x + width > left - halo and y < top + halo and y + height > bottom - halo:
                inside.append(name)
                break
    check.expect(not inside, "%d cells inside macro halos, such as %s" % (len(inside), inside[:3]))
    unplaced = [name for name, value in layout.components.items() if value[1] is None]
    check.expect(not unplaced, "%d unplaced instances, such as %s" % (len(unplaced), unplaced[:3]))


def port_side(layout, x, y):
    left, bottom, right, top = layout.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_pins(check, layout):
    buses = defaultdict(list)
    for name, (layer, x, y) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not check.expect(layer is not None, "pin %s is not placed" % name):
            continue
        check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                     "pin %s on %s, above %s" % (name, layer, TOP_SIGNAL_LAYER))
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, base)), None)
        side = port_side(layout, x, y)
        check.expect(wanted == side, "pin %s on the %s edge, plan %s" % (name, side, wanted))
        bit = re.search(r"\[(\d+)\]$", name)
        if bit:
            buses[base].append((int(bit.group(1)), x if side in ("north", "south") else y))
    for base, bits in buses.items():
        along = [position for _, position in sorted(bits)]
        check.expect(along == sorted(along), "bus %s is not in bit order along its edge" % base)


def check_layers(check, layout, settings):
    check.expect(settings["signal_layers"][-1] == TOP_SIGNAL_LAYER,
                 "settings: signals up to %s, plan %s" % (settings["signal_layers"][-1], TOP_SIGNAL_LAYER))
    check.expect(LAYER_ORDER.index(settings["clock_layers"][-1]) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                 "settings: clocks up to %s" % settings["clock_layers"][-1])
    above = layout.routed_layers & POWER_ONLY_LAYERS
    check.expect(not above, "signal wires on %s" % sorted(above))
    for layer in sorted(POWER_ONLY_LAYERS):
        nets = layout.special_layers.get(layer, set())
        check.expect(nets and nets <= {"VDD", "VSS"}, "%s carries %s, plan: power straps only" % (layer, sorted(nets)))


def check_chains(check, layout, settings, chains_path):
    rows = list(csv.DictReader(open(chains_path), delimiter="\t"))
    check.expect(settings["scan_chains"] == CHAINS, "settings: %d chains, plan %d" % (settings["scan_chains"], CHAINS))
    chains = defaultdict(list)
    for row in rows:
        chains[int(row["chain"])].append(row)
    check.expect(sorted(chains) == list(range(CHAINS)), "chains %s, plan 0 to %d" % (sorted(chains), CHAINS - 1))

    pins_of = defaultdict(dict)
    drivers = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            pins_of[owner][pin] = net
            if owner == "PIN" and layout.pin_directions.get(pin) == "INPUT":
                drivers[net] = ("PIN", pin)
            elif owner != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (owner, pin)

    # Repair may put buffers or inverter pairs into the chain: trace back to the stage that drives it.
    def source(net):
        inverted = False
        for _ in range(64):
            if net not in drivers:
                return None, inverted
            owner, pin = drivers[net]
            master = layout.components[owner][0] if owner != "PIN" else ""
            if master.startswith(("BUF", "HB")):
                net = pins_of[owner].get("A")
            elif master.startswith(("INV", "CKINV")):
                net = pins_of[owner].get("A")
                inverted = not inverted
            else:
                return (owner, pin), inverted
        return None, inverted

    domain_of = {row["instance"]: row["domain"] for row in rows if row["kind"] == "flop"}
    scan_flops = {name for name, value in layout.components.items() if value[0].startswith("SDFH")}
    listed = [row["instance"] for row in rows if row["kind"] == "flop"]
    check.expect(len(listed) == len(set(listed)), "a flop stands in two chains")
    missing = scan_flops - set(listed)
    check.expect(not missing, "%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[:3]))

    lengths = []
    for index, members in sorted(chains.items()):
        members.sort(key=lambda row: int(row["position"]))
        lengths.append(len(members))
        previous = ("PIN", "scan_in[%d]" % index)
        domains = []
        for row in members:
            name = row["instance"]
            data_pin, out_pin = ("D", "Q") if row["kind"] == "latch" else ("SI", "QN")
            check.expect(source(pins_of[name].get(data_pin)) == (previous, False),
                         "chain %d: %s %s is not on the previous stage" % (index, name, data_pin))
            previous = (name, out_pin)
            domain = "lockup" if row["kind"] == "latch" else row["domain"]
            if not domains or domains[-1] != domain:
                domains.append(domain)
        segments = [domain for domain in domains if domain != "lockup"]
        check.expect(len(segments) == 1 or (len(segments) == 2 and segments[-1] == "apb" and domains[-2] == "lockup"),
                     "chain %d crosses domains %s without a lockup latch into the APB segment" % (index, domains))
        check.expect(source(pins_of["PIN"].get("scan_out[%d]" % index)) == (previous, False),
                     "chain %d: scan_out[%d] does not follow the last stage" % (index, index))
        last = members[-1]["instance"]
        origin, _ = source(pins_of[last].get("D"))
        check.expect(origin is None or origin[0] not in domain_of or domain_of[origin[0]] == domain_of[last],
                     "chain %d ends on %s, a synchronizer's first stage" % (index, last))
    if lengths:
        check.expect(max(lengths) <= CHAIN_SPREAD * min(lengths),
                     "chain lengths %d to %d are not balanced" % (min(lengths), max(lengths)))
        print("chains: %s flops and latches" % lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="settings.json that the placement stage writes")
    args = parser.parse_args()

    with open(args.settings) as handle:
        settings = json.load(handle)
    layout = read_def(args.def_path)
    sizes = read_lef_sizes(settings["lefs"])
    chains_path = os.path.join(os.path.dirname(args.settings), settings["chains"])
    macros = {name for name, value in layout.components.items() if value[0].startswith("fake")}

    # The core is the box that holds every row; the rows' sites come from the DEF.
    with open(args.def_path) as handle:
        text = handle.read()
    site_width, row_height = 0.054, 0.27
    xs, ys = [], []
    for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M):
        xs += [int(x) / layout.dbu, int(x) / layout.dbu + int(count) * site_width]
        ys += [int(y) / layout.dbu, int(y) / layout.dbu + row_height]
    layout.core = (min(xs), min(ys), max(xs), max(ys))

    check = Check()
    check_outline(check, layout, sizes, settings, macros)
    check_macros(check, layout, sizes, settings, macros)
    check_keepouts(check, layout, sizes, settings, macros)
    check_pins(check, layout)
    check_layers(check, layout, settings)
    check_chains(check, layout, settings, chains_path)

    for failure in check.failures:
        print("FAIL: " + failure)
    print("%d passed, %d failed" % (check.passed, len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
