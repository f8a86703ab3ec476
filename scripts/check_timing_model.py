#!/usr/bin/env python3
"""Compares a block's Liberty timing model with the block's own timing at its ports."""

import argparse
import re
import sys
from collections import defaultdict

from verdict import verdict

# The top reads the model's tables by linear interpolation between their slews and loads. 1% of a value, and
# 2 ps at least, covers that and the tables' rounding, while a wrong arc, corner or load moves a value by far more.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

INPUT_CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_ARCS = {"rising_edge"}
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
KNOWN_ARCS = set(INPUT_CHECKS) | OUTPUT_ARCS | CLOCK_PIN_ARCS | {"setup_falling", "hold_falling", "falling_edge",
                                                                 "recovery_rising", "removal_rising"}


class Unreadable(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    line = 1
    position = 0
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable("line %d: cannot read %r" % (line, text[position:position + 20]))
        value = match.group(0)
        if not value.isspace():
            yield value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(path):
    try:
        stream = list(tokens(open(path).read()))
    except OSError as error:
        raise Unreadable(str(error))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unreadable("unexpected end of file")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise Unreadable("line %d: %r where %r belongs" % (line, value, expected))
        index += 1
        return value, line

    def arguments():
        values = []
        take("(")
        while stream[index][0] != ")":
            value, line = take()
            if value in "{};:":
                raise Unreadable("line %d: %r in a list of values" % (line, value))
            values.append(value.strip('"'))
            if stream[index][0] == ",":
                take(",")
        take(")")
        return values

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise Unreadable("line %d: %r is no attribute or group" % (line, name))
            if stream[index][0] == ":":
                take(":")
                value, _ = take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif stream[index][0] == "(":
                values = arguments()
                if stream[index][0] == "{":
                    take("{")
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex[name].append(values)
            else:
                raise Unreadable("line %d: cannot read %r" % (line, stream[index][0]))

    name, line = take()
    if name != "library":
        raise Unreadable("line %d: the file does not start with a library" % line)
    library = Group(name, arguments(), line)
    take("{")
    body(library)
    if index != len(stream):
        raise Unreadable("line %d: text after the library" % stream[index][1])
    return library


class Table:
    def __init__(self, group, templates):
        if not group.args or group.args[0] not in templates and group.args[0] != "scalar":
            raise Unreadable("line %d: table %s has no template" % (group.line, group.kind))
        variables, indices = templates.get(group.args[0], ({}, {}))
        self.variables = [variables[key] for key in sorted(variables)]
        self.indices = dict(indices)
        for key, values in group.complex.items():
            if key.startswith("index_"):
                self.indices[key[-1]] = numbers(values[0][0], group.line)
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable("line %d: table %s has no values" % (group.line, group.kind))
        self.values = [numbers(row, group.line) for row in rows[0]]
        self.axes = [self.indices.get(str(number + 1)) for number in range(len(self.variables))]
        if any(axis is None for axis in self.axes):
            raise Unreadable("line %d: table %s lacks an index" % (group.line, group.kind))

    def lookup(self, point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise Unreadable("no value for the table variable %s" % ", ".join(missing))
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.axes[0], row, point[self.variables[0]])
        across = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], across, point[self.variables[0]])


def numbers(text, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable("line %d: %r is no list of numbers" % (line, text))


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Unreadable("a table's index and values differ in length")
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


def read_model(path, cell_name):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise Unreadable("the model's time unit is %s, not 1ps" % library.attributes.get("time_unit"))
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable("the model's load unit is not 1 fF")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = {key[-1]: value for key, value in template.attributes.items() if key.startswith("variable_")}
        indices = {key[-1]: numbers(values[0][0], template.line)
                   for key, values in template.complex.items() if key.startswith("index_")}
        templates[template.args[0]] = (variables, indices)
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Unreadable("the model has %d cells named %s" % (len(cells), cell_name))
    cell = cells[0]
    if cell.children("bundle"):
        raise Unreadable("the model has bundle groups, which this check does not read")
    members = cell.children("pin")
    for bus in cell.children("bus"):
        if bus.children("timing"):
            raise Unreadable("line %d: bus %s has arcs of its own, which this check does not read" % (
                bus.line, bus.args[0]))
        for pin in bus.children("pin"):
            if not pin.args[0].startswith(bus.args[0] + "["):
                raise Unreadable("line %d: bus %s holds pin %s" % (pin.line, bus.args[0], pin.args[0]))
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            members.append(pin)
    pins = {}
    for pin in members:
        arcs = []
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in KNOWN_ARCS:
                raise Unreadable("line %d: pin %s has an arc of type %s" % (timing.line, pin.args[0], kind))
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            arcs.append({"type": kind, "related": timing.attributes.get("related_pin"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables, "line": timing.line})
        try:
            capacitance = {transition: float(pin.attributes.get(transition + "_capacitance",
                                                                pin.attributes.get("capacitance", 0.0)))
                           for transition in ("rise", "fall")}
        except ValueError:
            raise Unreadable("line %d: pin %s has no numeric capacitance" % (pin.line, pin.args[0]))
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs, "capacitance": capacitance}
    return pins


# BLOCK TIMING
def read_ports(path):
    clocks, inputs, outputs = {}, {}, {}
    rows = defaultdict(list)
    widths = {"clock": None, "input": 4, "output": 3, "required": 8, "arrival": 8}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in widths or len(fields) != (widths[kind] or max(len(fields), 4)):
            raise Unreadable("%s line %d: cannot read %r" % (path, number, line))
        try:
            if kind == "clock":
                clocks[fields[1]] = (float(fields[2]), fields[3:])
            elif kind == "input":
                inputs[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "output":
                outputs[fields[1]] = float(fields[2])
            else:
                values = [None if value == "---" else float(value) for value in fields[4:]]
                rows[fields[1]].append((kind, fields[2], fields[3], values))
        except ValueError:
            raise Unreadable("%s line %d: cannot read %r" % (path, number, line))
    if not clocks or not inputs or not outputs:
        raise Unreadable("%s holds no clocks or no ports" % path)
    return clocks, inputs, outputs, rows


# COMPARISON
def compare(model, clocks, inputs, outputs, rows):
    failures = []
    results = []
    skipped = defaultdict(list)
    unmatched_arcs = 0
    source_clock = {source: name for name, (_, sources) in clocks.items() for source in sources}
    ports = set(inputs) | set(outputs)
    for name in sorted(ports - set(model)):
        failures.append("%s is missing from the model" % name)
    for name in sorted(set(model) - ports):
        failures.append("%s is in the model but not in the layout" % name)

    for name in sorted(ports & set(model)):
        pin = model[name]
        direction = "input" if name in inputs else "output"
        if pin["direction"] != direction:
            failures.append("%s is an %s in the model" % (name, pin["direction"]))
            continue
        if name in source_clock:
            skipped["clock input"].append(name)
            continue
        # An input that the constraints give no clock (a reset or a static test pin) is left out. Any other
        # port without a timed path must have no arc in the model either.
        clocked = [row for row in rows[name] if row[1] != "-"]
        if direction == "input" and not clocked:
            skipped["input given no clock by the constraints"].append(name)
            continue
        clocked = [row for row in clocked if any(value is not None for value in row[3])]
        if not clocked:
            skipped["no timed path in the layout"].append(name)
            if pin["arcs"]:
                failures.append("%s has arcs in the model but no timed path in the layout" % name)
            continue
        used = set()
        for kind, clock, edge, values in clocked:
            if edge != "^" or clock not in clocks:
                failures.append("%s: %s edge of clock %s is not handled" % (name, edge, clock))
                continue
            period, sources = clocks[clock]
            related = sources[0]
            clock_slew = inputs[related][0]
            arcs = [arc for arc in pin["arcs"] if arc["related"] == related]
            used.update(id(arc) for arc in arcs)
            if any(arc["type"] in ("setup_falling", "hold_falling", "falling_edge") for arc in arcs):
                failures.append("%s: falling-edge arcs against %s are not handled" % (name, related))
                continue
            if direction == "input":
                rise_early, rise_late, fall_early, fall_late = values
                block = {("setup", "rise"): None if rise_late is None else period - rise_late,
                         ("setup", "fall"): None if fall_late is None else period - fall_late,
                         ("hold", "rise"): rise_early, ("hold", "fall"): fall_early}
                slews = {"rise": inputs[name][0], "fall": inputs[name][1]}
                for (check, transition), expected in block.items():
                    found = [arc for arc in arcs if INPUT_CHECKS.get(arc["type"]) == check]
                    table = found[0]["tables"].get(transition + "_constraint") if len(found) == 1 else None
                    what = "%s %s %s against %s" % (name, check, transition, clock)
                    if expected is None:
                        if table is not None:
                            failures.append("%s: in the model but not timed in the layout" % what)
                        continue
                    if table is None:
                        failures.append("%s: no such arc in the model" % what)
                        continue
                    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slews[transition]}
                    results.append((what, expected, table.lookup(point)))
            else:
                rise_early, rise_late, fall_early, fall_late = values
                late = [arc for arc in arcs if arc["type"] in OUTPUT_ARCS and not arc["early"]]
                early = [arc for arc in arcs if arc["type"] in OUTPUT_ARCS and arc["early"]] or late
                # The top's timer counts the pin's own capacitance, the block's wire to the pin, into the load.
                for group, timing, transition, expected in ((late, "late", "rise", rise_late),
                                                            (late, "late", "fall", fall_late),
                                                            (early, "early", "rise", rise_early),
                                                            (early, "early", "fall", fall_early)):
                    what = "%s clock-to-output %s %s from %s" % (name, timing, transition, clock)
                    table = group[0]["tables"].get("cell_" + transition) if len(group) == 1 else None
                    if expected is None:
                        if table is not None:
                            failures.append("%s: in the model but not timed in the layout" % what)
                        continue
                    if table is None:
                        failures.append("%s: no such arc in the model" % what)
                        continue
                    point = {"input_net_transition": clock_slew,
                             "total_output_net_capacitance": outputs[name] + pin["capacitance"][transition]}
                    results.append((what, expected, table.lookup(point)))
        unmatched_arcs += sum(1 for arc in pin["arcs"] if id(arc) not in used)

    for what, expected, modelled in results:
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(expected))
        if abs(modelled - expected) > allowed:
            failures.append("%s: model %.2f ps, layout %.2f ps, beyond %.2f ps" % (what, modelled, expected, allowed))
    return results, failures, skipped, unmatched_arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--cell", required=True)
    options = parser.parse_args()
    label = "Liberty %s" % options.model.split("/")[-1]
    try:
        model = read_model(options.model, options.cell)
        clocks, inputs, outputs, rows = read_ports(options.ports)
        results, failures, skipped, unmatched_arcs = compare(model, clocks, inputs, outputs, rows)
    except Unreadable as error:
        print("FAIL: %s: %s" % (label, error))
        return 1
    if not results:
        failures.append("nothing was compared")

    compared = {what.split()[0] for what, _, _ in results}
    print("views: %s: %d ports compared (%d inputs, %d outputs), %d values" % (
        label, len(compared), len(compared & set(inputs)), len(compared & set(outputs)), len(results)))
    if results:
        what, expected, modelled = max(results, key=lambda result: abs(result[2] - result[1]))
        print("views: %s: worst difference %.2f ps (%s: model %.2f, layout %.2f)" % (
            label, abs(modelled - expected), what, modelled, expected))
    for reason, names in sorted(skipped.items()):
        shown = ", ".join(names[:6]) + (" and %d more" % (len(names) - 6) if len(names) > 6 else "")
        print("views: %s: not compared, %s: %d (%s)" % (label, reason, len(names), shown))
    print("views: %s: %d model arcs against clocks that the constraints do not time their port by" % (
        label, unmatched_arcs))
    return verdict(label, failures)


if __name__ == "__main__":
    sys.exit(main())
