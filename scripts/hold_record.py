#!/usr/bin/env python3
"""Writes the generated tables and the picture of the hold closure record."""

import argparse
import hashlib
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# CLASSES
# Listed in the order in which they are tried: a chain takes the first class whose rule it meets.
CLASSES = ("SRAM inputs", "clock-gate enables", "port inputs", "scan hops", "crossings and synchronizers",
           "other")
COLOURS = {
    "port inputs": ("blue", (31, 119, 180)),
    "SRAM inputs": ("red", (214, 39, 40)),
    "clock-gate enables": ("purple", (148, 103, 189)),
    "scan hops": ("green", (44, 160, 44)),
    "crossings and synchronizers": ("orange", (255, 127, 14)),
    "other": ("grey", (110, 110, 110)),
}

# Split of the hold budget in the RBM slice specification, section Hold budget, in percent of the
# standard-cell area. Clock-gate enables and other cells are charged to the margin.
BUDGET = (
    ("SRAM inputs", 2.5, ("SRAM inputs",)),
    ("Scan shift hops", 3.5, ("scan hops",)),
    ("Port inputs and shift-mode crossings", 1.0, ("port inputs", "crossings and synchronizers")),
    ("Margin", 1.0, ("clock-gate enables", "other")),
)

# Registers of sync_cell and reset_sync
SYNCHRONIZER = re.compile(r"\.(first_stage|second_stage)(\[|\$)|_reset_sync\.stages\[")
CLOCK_GATE = re.compile(r"^ICG")
CONE_LIMIT = 20000

# Input ports by interface, from the port names
INTERFACES = (("Ingress", "in_"), ("Egress ready", "out_"), ("AXI4", "axi_"), ("APB", "apb_"),
              ("Scan in", "scan_in"))


class RecordError(Exception):
    pass


def fail(text):
    raise RecordError(text)


# LAYOUT TABLE
class Layout:
    def __init__(self, path, pattern):
        self.die = None
        self.macros = {}
        self.cells = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = {}
        if not path.is_file():
            fail(f"no layout table at {path}")
        fields = {"die": 5, "macro": 7, "cell": 7, "pin": 5, "port": 4}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            row = line.split("\t")
            if fields.get(row[0]) != len(row):
                fail(f"unparsed line {number} of {path}: {line[:120]}")
            try:
                self.add(row)
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line[:120]}")
        if self.die is None:
            fail(f"no outline in {path}")
        if not self.cells:
            fail(f"no standard cells in {path}")
        self.hold = {name for name in self.cells if re.search(pattern, name)}
        if not self.hold:
            fail(f"no cell of the layout matches the hold cell pattern {pattern}")

    def add(self, row):
        kind = row[0]
        if kind == "die":
            self.die = tuple(float(value) for value in row[1:])
        elif kind == "macro":
            self.macros[row[1]] = (row[2],) + tuple(float(value) for value in row[3:])
        elif kind == "cell":
            self.cells[row[1]] = {"master": row[2], "area": float(row[3]), "x": float(row[4]),
                                  "y": float(row[5]), "clocked": row[6] == "1"}
        elif kind == "pin":
            _, inst, pin, direction, net = row
            if direction == "OUTPUT":
                self.outputs[inst].append(net)
                self.drivers[net].append((inst, pin))
            elif direction == "INPUT":
                self.inputs[inst].append((pin, net))
                self.loads[net].append((inst, pin))
            else:
                raise ValueError
        elif kind == "port":
            _, name, direction, net = row
            self.ports[name] = direction
            if direction == "INPUT":
                self.drivers[net].append((None, name))
            else:
                self.loads[net].append((None, name))


# CLASSIFICATION
def chains(layout):
    parent = {name: name for name in layout.hold}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in layout.hold:
        for net in layout.outputs[name]:
            for inst, _ in layout.loads[net]:
                if inst in layout.hold:
                    parent[root(inst)] = root(name)
    groups = defaultdict(list)
    for name in layout.hold:
        groups[root(name)].append(name)
    return [sorted(group) for group in groups.values()]


def endpoints(layout, chain):
    """Register, macro and output port pins that the chain reaches through combinational logic."""
    seen = set(chain)
    nets = [net for name in chain for net in layout.outputs[name]]
    found = set()
    while nets:
        net = nets.pop()
        for inst, pin in layout.loads[net]:
            if inst is None:
                found.add(("port", pin, pin))
            elif inst in layout.macros:
                found.add(("macro", inst, pin))
            elif layout.cells[inst]["clocked"]:
                found.add(("register", inst, pin))
            elif inst not in seen:
                seen.add(inst)
                nets.extend(layout.outputs[inst])
        if len(seen) > CONE_LIMIT:
            fail(f"the fan-out of hold chain {chain[0]} passes {CONE_LIMIT} cells")
    return found


def heads(layout, chain):
    members = set(chain)
    return [name for name in chain
            if not any(inst in members for _, net in layout.inputs[name] for inst, _ in layout.drivers[net])]


def startpoints(layout, chain):
    """Registers, macros and input ports in the fan-in of the chain heads, through combinational logic."""
    seen = set(chain)
    nets = [net for name in heads(layout, chain) for _, net in layout.inputs[name]]
    found = set()
    while nets:
        net = nets.pop()
        for inst, pin in layout.drivers[net]:
            if inst is None:
                found.add(pin)
            elif inst in seen:
                continue
            elif inst in layout.macros or layout.cells[inst]["clocked"]:
                found.add(inst)
            else:
                seen.add(inst)
                nets.extend(net for _, net in layout.inputs[inst])
        if len(seen) > CONE_LIMIT:
            fail(f"the fan-in of hold chain {chain[0]} passes {CONE_LIMIT} cells")
    return found


def crossing(domains, starts, ends):
    if any(SYNCHRONIZER.search(name) for name in ends):
        return True
    end_domains = {domains[name] for name in ends if name in domains}
    start_domains = {domains[name] for name in starts if name in domains}
    return bool(end_domains) and bool(start_domains - end_domains)


def classify(layout, domains, timed_inputs):
    cells = {}
    for chain in chains(layout):
        reached = endpoints(layout, chain)
        starts = startpoints(layout, chain)
        registers = {inst for kind, inst, _ in reached if kind == "register"}
        pins = sorted(f"{inst}/{pin}" for kind, inst, pin in reached if kind != "port")
        ports = sorted(starts & timed_inputs)
        if any(kind == "macro" for kind, _, _ in reached):
            kind = "SRAM inputs"
            detail = next(f"{i}/{p}" for k, i, p in sorted(reached) if k == "macro")
        elif any(kind == "register" and pin == "ENA" and CLOCK_GATE.match(layout.cells[inst]["master"])
                 for kind, inst, pin in reached):
            kind = "clock-gate enables"
            detail = next(name for name in pins if name.endswith("/ENA"))
        elif ports:
            kind = "port inputs"
            detail = f"{ports[0]} to {pins[0] if pins else 'an output port'}"
        elif any(kind == "register" and pin == "SI" for kind, _, pin in reached):
            kind = "scan hops"
            detail = next(name for name in pins if name.endswith("/SI"))
        elif crossing(domains, starts, registers):
            kind = "crossings and synchronizers"
            detail = pins[0]
        else:
            kind = "other"
            detail = pins[0] if pins else "an output port"
        for name in chain:
            cells[name] = (kind, chain[0], detail)
    return cells


def chain_clock(domains, detail):
    """Functional clock of the endpoint that names the chain; SRAM pins and output ports have none."""
    pin = detail.rpartition(" to ")[2]
    return domains.get(pin.rpartition("/")[0], "none")


def endpoint_class(layout, domains, gates, end, start):
    """Class of a timing endpoint, by the rules of the hold cells; the startpoint is a pin, an instance or a port."""
    inst, _, pin = end.rpartition("/")
    if start in layout.ports:
        start_inst = None
    elif start in layout.cells or start in layout.macros:
        start_inst = start
    else:
        start_inst = start.rpartition("/")[0]
    if inst in layout.macros:
        return "SRAM inputs"
    if inst in gates and pin == "ENA":
        return "clock-gate enables"
    if start_inst is None and layout.ports[start] == "INPUT":
        return "port inputs"
    if pin == "SI":
        return "scan hops"
    if crossing(domains, {start_inst}, {inst}):
        return "crossings and synchronizers"
    return "other"


# SIGN-OFF REPORT
def read_timing_table(path):
    if not path.is_file():
        fail(f"no timing table at {path}")
    slacks = []
    gates = set()
    sinks = {}
    timed_inputs = set()
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        row = line.split("\t")
        try:
            if row[0] == "slack":
                if len(row) != 7:
                    raise ValueError
                slacks.append((row[1], row[2], float(row[4]), row[5], row[6]))
            elif row[0] == "cell":
                if len(row) < 4:
                    raise ValueError
                if CLOCK_GATE.match(row[1]):
                    gates.update(row[3:])
            elif row[0] == "sink":
                if len(row) != 4:
                    raise ValueError
                sinks[row[2].rpartition("/")[0]] = row[1]
                float(row[3])
            elif row[0] == "sdc" and row[1] == "set_input_delay" and "-min" in row:
                for field in row:
                    if field.startswith("ports:"):
                        timed_inputs.update(field[len("ports:"):].split())
            elif row[0] == "end":
                complete = True
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line[:120]}")
    if not complete:
        fail(f"no end row in {path}, which is cut short")
    if not any(kind == "min" and check == "hold" for kind, check, _, _, _ in slacks):
        fail(f"no hold checks in {path}")
    return slacks, gates, sinks, timed_inputs


SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN_LINE = re.compile(r"\s(\S+) \([^)]*\)\s*$")


def read_hold_report(path):
    if not path.is_file():
        fail(f"no hold report at {path}")
    paths = []
    last_pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("[WARNING") or set(stripped) == {"-"}:
            continue
        if line.startswith("Startpoint: "):
            paths.append({"start": line.split()[1]})
            last_pin = None
            continue
        if not paths:
            fail(f"unparsed line {number} of {path}: {line[:120]}")
        current = paths[-1]
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line.split()[2]
        elif line.startswith("Path Type: "):
            if line.split()[2] != "min":
                fail(f"line {number} of {path} is not a hold path: {line}")
        elif line.startswith("Fanout "):
            continue
        elif not line[0].isspace():
            fail(f"unparsed line {number} of {path}: {line[:120]}")
        elif stripped.endswith("data arrival time"):
            current.setdefault("pin", last_pin)
        elif SLACK_LINE.match(line):
            current["slack"] = float(SLACK_LINE.match(line).group(1))
        elif PIN_LINE.search(line):
            last_pin = PIN_LINE.search(line).group(1)
    if not paths:
        fail(f"no hold paths in {path}")
    for index, item in enumerate(paths, 1):
        missing = [key for key in ("start", "end", "group", "pin", "slack") if not item.get(key)]
        if missing:
            fail(f"path {index} of {path} has no {', '.join(missing)}")
    return sorted(paths, key=lambda item: item["slack"])


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no slack check or inputs ({error})")
    return items, inputs


def item_slack(items, name):
    if name not in items:
        fail(f"the sign-off report has no item {name}")
    match = re.match(r"(-?[\d.e+-]+) ns ", items[name].get("text", ""))
    if not match:
        fail(f"unparsed item {name}: {items[name].get('text')}")
    return float(match.group(1))


def check_layout_identity(layout_path, inputs):
    candidate = layout_path if layout_path.suffix == ".def" else layout_path.with_suffix(".def")
    # An ECO's report also names the DEF that its frozen check starts from, so the layout's own is the one
    # at the candidate's path.
    definitions = [name for name in inputs if name.endswith(".def")]
    if len(definitions) > 1:
        definitions = [name for name in definitions if Path(name).resolve() == candidate.resolve()]
    if len(definitions) != 1:
        fail(f"the sign-off report names {len(definitions)} layout DEFs at {candidate}, not one")
    if not candidate.is_file():
        fail(f"no DEF at {candidate} to match the sign-off report's layout")
    digest = hashlib.sha256()
    with candidate.open("rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[definitions[0]]:
        fail(f"the sign-off report was made on another layout than {candidate} ({definitions[0]})")
    return digest.hexdigest()


# PICTURE
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw(path, layout, classes, scale):
    x0, y0, x1, y1 = layout.die
    margin = 6
    width = int((x1 - x0) * scale) + 2 * margin
    height = int((y1 - y0) * scale) + 2 * margin
    pixels = bytearray(b"\xff" * (width * height * 3))

    def to_pixel(x, y):
        return margin + int((x - x0) * scale), height - 1 - margin - int((y - y0) * scale)

    def fill(left, top, right, bottom, colour):
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            for column in range(max(left, 0), min(right, width - 1) + 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def outline(left, top, right, bottom, colour):
        fill(left, top, right, top, colour)
        fill(left, bottom, right, bottom, colour)
        fill(left, top, left, bottom, colour)
        fill(right, top, right, bottom, colour)

    left, bottom = to_pixel(x0, y0)
    right, top = to_pixel(x1, y1)
    outline(left, top, right, bottom, (0, 0, 0))
    for _, mx0, my0, mx1, my1 in layout.macros.values():
        left, bottom = to_pixel(mx0, my0)
        right, top = to_pixel(mx1, my1)
        fill(left, top, right, bottom, (215, 215, 215))
        outline(left, top, right, bottom, (120, 120, 120))

    # Classes with few cells are drawn last, so that the dense ones do not hide them.
    counts = Counter(kind for kind, _, _ in classes.values())
    for name in sorted(classes, key=lambda item: (-counts[classes[item][0]], item)):
        column, row = to_pixel(layout.cells[name]["x"], layout.cells[name]["y"])
        fill(column - 1, row - 1, column + 1, row + 1, COLOURS[classes[name][0]][1])
    write_png(path, width, height, pixels)


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return lines + [""]


def label(text):
    return text[0].upper() + text[1:]


def ps(value):
    return f"{value * 1000:+.1f}"


def literal(name):
    return f"``{name}``"


def region_tables(layout, classes, near):
    x0, y0, x1, y1 = layout.die
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    quadrants = ("north-west", "north-east", "south-west", "south-east")
    by_quadrant = {quadrant: Counter() for quadrant in quadrants}
    groups = {name.removesuffix(".u_macro"): name for name in layout.macros}
    by_macro = {group: Counter() for group in sorted(groups)}
    away = f"farther than {near:g} um from every macro"
    by_macro[away] = Counter()
    for name, (kind, _, _) in classes.items():
        x, y = layout.cells[name]["x"], layout.cells[name]["y"]
        quadrant = ("north" if y >= middle_y else "south") + "-" + ("east" if x >= middle_x else "west")
        by_quadrant[quadrant][kind] += 1
        distances = []
        for group, macro in groups.items():
            _, mx0, my0, mx1, my1 = layout.macros[macro]
            dx = max(mx0 - x, 0, x - mx1)
            dy = max(my0 - y, 0, y - my1)
            distances.append(((dx * dx + dy * dy) ** 0.5, group))
        distance, group = min(distances)
        by_macro[group if distance <= near else away][kind] += 1

    header = ["Region"] + [label(kind) for kind in CLASSES] + ["All"]
    quadrant_rows = [[label(quadrant)] + [by_quadrant[quadrant][kind] for kind in CLASSES]
                     + [sum(by_quadrant[quadrant].values())] for quadrant in quadrants]
    macro_rows = [[literal(group) if group != away else label(away)]
                  + [by_macro[group][kind] for kind in CLASSES] + [sum(by_macro[group].values())]
                  for group in by_macro]
    lines = list_table("Hold cells by quadrant of the die", header, quadrant_rows)
    lines += list_table(f"Hold cells by nearest macro, within {near:g} um of its outline",
                        ["Macro"] + header[1:], macro_rows)
    return lines


def budget_lines(layout, classes, limit):
    cell_area = sum(cell["area"] for cell in layout.cells.values())
    count = Counter(kind for kind, _, _ in classes.values())
    area = Counter()
    for name, (kind, _, _) in classes.items():
        area[kind] += layout.cells[name]["area"]
    hold_area = sum(area.values())

    class_rows = [[label(kind), COLOURS[kind][0], count[kind], f"{area[kind]:.2f}",
                   f"{100 * area[kind] / cell_area:.3f}"] for kind in CLASSES]
    class_rows.append(["All", "", len(classes), f"{hold_area:.2f}", f"{100 * hold_area / cell_area:.3f}"])
    lines = list_table("Hold cells by class", ["Class", "Colour in the picture", "Cells", "Area (um2)",
                                              "Share of standard-cell area (%)"], class_rows)

    budget_rows = []
    for use, share, members in BUDGET:
        used = sum(area[kind] for kind in members)
        budget_rows.append([use, ", ".join(members), f"{share:g}", f"{share * cell_area / 100:.1f}",
                            f"{used:.2f}", f"{100 * used / cell_area:.3f}",
                            f"{share - 100 * used / cell_area:.2f}"])
    used_share = 100 * hold_area / cell_area
    budget_rows.append(["Limit", "all", f"{limit:g}", f"{limit * cell_area / 100:.1f}", f"{hold_area:.2f}",
                        f"{used_share:.3f}", f"{limit - used_share:.2f}"])
    lines += list_table("Hold cells against the budget at the present standard-cell area",
                        ["Use", "Classes", "Budget (%)", "Budget (um2)", "Used (um2)", "Used (%)",
                         "Left (points)"], budget_rows)
    summary = (f"The layout has {cell_area:,.1f} um2 of standard cells in {len(layout.cells):,} cells. Its "
               f"{len(classes):,} hold cells take {hold_area:.2f} um2, {used_share:.2f}% of that area")
    if used_share <= limit:
        summary += (f", so {limit - used_share:.2f} points of the {limit:g}% limit "
                    f"({(limit - used_share) * cell_area / 100:,.0f} um2) are left.")
    else:
        summary += f", {used_share - limit:.2f} points over the {limit:g}% limit."
    return [summary, ""] + lines


def timing_lines(layout, domains, reports, tables, items):
    path_rows = []
    for mode in MODES:
        for corner in CORNERS:
            paths = reports[mode, corner]
            gates = tables[mode, corner][1]
            worst_item = item_slack(items, f"hold/{mode}/{corner}")
            if abs(worst_item - paths[0]["slack"]) > 0.00006:
                fail(f"the worst path of timing/{mode}/{corner}/hold.rpt ({paths[0]['slack']} ns) is not "
                     f"the report's hold/{mode}/{corner} ({worst_item} ns)")
            for item in paths[:5]:
                kind = endpoint_class(layout, domains, gates, item["pin"], item["start"])
                path_rows.append([f"{mode}, {corner}", ps(item["slack"]), literal(item["start"]),
                                  literal(item["pin"]), label(kind)])
    lines = list_table("Worst hold paths of each mode and corner, from the hold reports (ps)",
                       ["Mode, corner", "Slack", "Startpoint", "Endpoint", "Class of the endpoint"], path_rows,
                       [10, 8, 36, 36, 10])

    class_rows = {kind: [label(kind)] for kind in CLASSES}
    interface_rows = {name: [name] for name, _ in INTERFACES}
    thinnest = {}
    gate_rows = []
    for mode in MODES:
        for corner in CORNERS:
            slacks, gates, _, _ = tables[mode, corner]
            worst = {}
            ports = {}
            for kind, check, value, end, start in slacks:
                if kind != "min" or check != "hold":
                    continue
                group = endpoint_class(layout, domains, gates, end, start)
                if group not in worst or value < worst[group][0]:
                    worst[group] = (value, start, end)
                interface = next((name for name, prefix in INTERFACES if start.startswith(prefix)), None)
                if group == "port inputs" and interface and (interface not in ports or value < ports[interface]):
                    ports[interface] = value
            for kind in CLASSES:
                class_rows[kind].append(ps(worst[kind][0]) if kind in worst else "none")
            for name, _ in INTERFACES:
                interface_rows[name].append(ps(ports[name]) if name in ports else "none")
            thinnest[mode, corner] = min(worst.items(), key=lambda item: item[1][0])

            if not gates:
                fail(f"timing/{mode}/{corner}/sta.tsv lists no clock gates")
            setup = [(value, end) for kind, check, value, end, _ in slacks
                     if kind == "max" and check == "setup" and end.endswith("/ENA") and end[:-4] in gates]
            hold = [(value, end) for kind, check, value, end, _ in slacks
                    if kind == "min" and check == "hold" and end.endswith("/ENA") and end[:-4] in gates]
            if not setup or not hold:
                fail(f"timing/{mode}/{corner}/sta.tsv has no gating setup or hold checks")
            unchecked = len(gates - {end[:-4] for _, end in hold})
            gate_rows.append([f"{mode}, {corner}", len(gates), len(setup), ps(min(setup)[0]), len(hold),
                              ps(min(hold)[0]), literal(min(hold)[1]), unchecked])

    header = [f"{mode}, {corner}" for mode in MODES for corner in CORNERS]
    lines += list_table("Worst hold slack by class of endpoint, over every endpoint (ps)", ["Class"] + header,
                        list(class_rows.values()))
    lines += list_table("Worst hold slack from the input ports, by interface (ps)", ["Inputs"] + header,
                        list(interface_rows.values()))
    thin_rows = [[f"{mode}, {corner}", label(kind), ps(value), literal(start), literal(end)]
                 for (mode, corner), (kind, (value, start, end)) in thinnest.items()]
    lines += list_table("Thinnest hold margin of each mode and corner (ps)",
                        ["Mode, corner", "Class", "Slack", "Startpoint", "Endpoint"], thin_rows, [10, 14, 8, 34, 34])
    lines += list_table("Gating checks of the clock gates, at their enable pins (ps)",
                        ["Mode, corner", "Gates", "Setup checks", "Worst setup", "Hold checks", "Worst hold",
                         "Gate of the worst hold", "Gates without a hold check"], gate_rows)

    (mode, corner), (kind, (value, start, end)) = min(thinnest.items(), key=lambda item: item[1][1][0])
    summary = (f"The thinnest hold margin of the layout is {ps(value)} ps in {mode} mode at {corner}, from "
               f"{literal(start)} to {literal(end)} ({kind}).")
    return [summary, ""] + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", type=Path, required=True, help="database or DEF that the table was read from")
    parser.add_argument("--table", type=Path, required=True, help="layout table written by hold_layout.tcl")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off report folder")
    parser.add_argument("--pattern", required=True, help="instance names of the cells that hold repair adds")
    parser.add_argument("--limit", type=float, required=True, help="hold cell limit, percent of cell area")
    parser.add_argument("--near", type=float, required=True, help="distance to a macro, um")
    parser.add_argument("--tables", type=Path, required=True)
    parser.add_argument("--picture", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="class of every hold cell, tab-separated")
    parser.add_argument("--source", required=True, help="make target named in the generated file")
    arguments = parser.parse_args()

    try:
        items, inputs = read_report(arguments.signoff)
        digest = check_layout_identity(arguments.layout, inputs)
        reports = {}
        tables = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = arguments.signoff / "timing" / mode / corner
                reports[mode, corner] = read_hold_report(folder / "hold.rpt")
                tables[mode, corner] = read_timing_table(folder / "sta.tsv")
        domains = tables["func", CORNERS[0]][2]
        if not domains:
            fail("the functional timing table lists no clock sinks")

        layout = Layout(arguments.table, arguments.pattern)
        timed_inputs = set().union(*(table[3] for table in tables.values()))
        classes = classify(layout, domains, timed_inputs)

        lines = [f".. Generated by scripts/hold_record.py through {arguments.source}. Do not edit.", ""]
        lines += [f"Layout DEF ``{digest[:12]}``, the one that the sign-off report names.", ""]
        lines += budget_lines(layout, classes, arguments.limit)
        lines += region_tables(layout, classes, arguments.near)
        lines += timing_lines(layout, domains, reports, tables, items)
    except RecordError as error:
        print(f"FAIL: {error}")
        return 1

    arguments.tables.parent.mkdir(parents=True, exist_ok=True)
    arguments.tables.write_text("\n".join(lines).rstrip() + "\n")
    draw(arguments.picture, layout, classes, scale=4.0)
    with arguments.cells.open("w") as file:
        for name in sorted(classes, key=lambda item: (classes[item][0], item)):
            kind, head, detail = classes[name]
            cell = layout.cells[name]
            file.write(f"{name}\t{cell['master']}\t{cell['area']:.6f}\t{cell['x']:.3f}\t{cell['y']:.3f}\t"
                       f"{kind}\t{head}\t{detail}\t{chain_clock(domains, detail)}\n")
    counts = Counter(kind for kind, _, _ in classes.values())
    for kind in CLASSES:
        print(f"{kind}: {counts[kind]}")
    print(f"written {arguments.tables} and {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
