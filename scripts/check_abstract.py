#!/usr/bin/env python3
"""Compares a block's abstract LEF with the DEF of the layout that it was written from."""

import argparse
import re
import sys
from collections import defaultdict

from verdict import verdict


class Unreadable(Exception):
    pass


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def place(shapes, origin, orientation):
    placed = set()
    for layer, (x0, y0, x1, y1) in shapes:
        corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(origin[0] + x for x, _ in corners)
        ys = sorted(origin[1] + y for _, y in corners)
        placed.add((layer, (xs[0], ys[0], xs[1], ys[1])))
    return placed


def def_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    at = 2

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise Unreadable("pin %s: a point is malformed" % name)
        return (int(words[at + 1]), int(words[at + 2])), at + 4

    while at < len(words):
        if words[at] != "+":
            raise Unreadable("pin %s: cannot read %r" % (name, words[at]))
        key = words[at + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at + 2]
            at += 3
        elif key == "SPECIAL":
            at += 2
        elif key == "PORT":
            ports.append(shapes)
            shapes = []
            at += 2
        elif key == "LAYER":
            layer = words[at + 2]
            low, at = point(at + 3)
            high, at = point(at)
            shapes.append((layer, low + high))
        elif key in ("PLACED", "FIXED", "COVER"):
            origin, at = point(at + 2)
            orientation = words[at]
            if orientation not in ORIENTATIONS:
                raise Unreadable("pin %s: orientation %s" % (name, orientation))
            pin["shapes"] |= place(shapes, origin, orientation)
            shapes = []
            at += 1
        else:
            raise Unreadable("pin %s: cannot read + %s" % (name, key))
    if shapes:
        raise Unreadable("pin %s has shapes that are not placed" % name)
    return name, pin


def read_def(path, supply_layers):
    layout = {"units": None, "die": None, "pins": {}, "straps": defaultdict(set)}
    section = None
    statement = []
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable("%s line %d: the die is not a rectangle" % (path, number))
                    layout["die"] = tuple(numbers)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-" and statement:
                    raise Unreadable("%s line %d: a pin starts before the last one ended" % (path, number))
                statement.extend(words)
                if words[-1] == ";":
                    name, pin = def_pin(" ".join(statement[:-1]))
                    layout["pins"][name] = pin
                    statement = []
            else:
                if words[0] == "-":
                    net = words[1]
                if words[:2] == ["+", "ROUTED"]:
                    body = words[2:]
                elif words[0] == "NEW":
                    body = words[1:]
                else:
                    continue
                if body and body[0] in supply_layers:
                    # A special wire ends flush with its points, and a via on a strap layer is no strap.
                    text = " ".join(body)
                    start = r"(\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                    stripe = re.fullmatch(start + r"\( (-?\d+) (-?\d+) \)( ;)?", text)
                    via = re.fullmatch(start + r"\S+( ;)?", text)
                    if stripe:
                        layer, width, xa, ya, xb, yb = stripe.groups()[:6]
                        half = int(width) // 2
                        x0, x1 = sorted((int(xa), int(xb)))
                        y0, y1 = sorted((int(ya), int(yb)))
                        if x0 == x1:
                            box = (x0 - half, y0, x1 + half, y1)
                        elif y0 == y1:
                            box = (x0, y0 - half, x1, y1 + half)
                        else:
                            raise Unreadable("%s line %d: a diagonal strap" % (path, number))
                        layout["straps"][net].add((layer, box))
                    elif not via:
                        raise Unreadable("%s line %d: cannot read %r" % (path, number, line.strip()))
    if section is not None or statement:
        raise Unreadable("%s ends inside %s" % (path, section))
    if layout["units"] is None or layout["die"] is None or not layout["pins"]:
        raise Unreadable("%s has no units, die or pins" % path)
    return layout


# LEF
def lef_statements(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    pending = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "UNITS") and ";" not in words:
            yield number, words
            continue
        for word in words:
            if word == ";":
                yield number, pending
                pending = []
            else:
                pending.append(word)
    if pending:
        raise Unreadable("%s ends inside a statement" % path)


def read_lef(path, name):
    macro = None
    scope = []
    units = None
    layer = None
    pin = None
    finished = False
    for number, words in lef_statements(path):
        head = words[0]
        where = "%s line %d" % (path, number)
        if words == ["END", "LIBRARY"] and not scope:
            finished = True
            continue
        if head == "END":
            if not scope:
                raise Unreadable("%s: END outside any block" % where)
            scope.pop()
            continue
        if finished:
            raise Unreadable("%s: text after the library" % where)
        context = scope[-1] if scope else None
        if context is None and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if context is None and head == "UNITS":
            scope.append("UNITS")
        elif context == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif context is None and head == "MACRO":
            if words[1] != name or macro is not None:
                raise Unreadable("%s: macro %s" % (where, words[1]))
            macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obstructions": defaultdict(list)}
            scope.append("MACRO")
        elif context == "MACRO" and head in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            if head == "CLASS":
                macro["class"] = words[1]
        elif context == "MACRO" and head == "SIZE" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif context == "MACRO" and head == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif context == "MACRO" and head == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
            scope.append("PIN")
        elif context == "PIN" and head in ("DIRECTION", "USE"):
            pin[head.lower()] = words[1]
        elif context == "PIN" and (head == "SHAPE" or head.startswith("ANTENNA")):
            continue
        elif context == "PIN" and head == "PORT":
            scope.append("PORT")
            layer = None
        elif context == "MACRO" and head == "OBS":
            scope.append("OBS")
            layer = None
        elif context in ("PORT", "OBS") and head == "LAYER":
            layer = words[1]
        elif context in ("PORT", "OBS") and head == "RECT" and layer is not None and len(words) == 5:
            box = tuple(float(word) for word in words[1:])
            if context == "PORT":
                pin["shapes"].add((layer, box))
            else:
                macro["obstructions"][layer].append(box)
        else:
            raise Unreadable("%s: cannot read %r" % (where, " ".join(words)))
    if not finished or scope or macro is None or units is None or macro["size"] is None:
        raise Unreadable("%s has no complete macro %s" % (path, name))
    macro["units"] = units
    return macro


# COMPARISON
def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def uncovered(outline, boxes):
    """Area of the outline that no box covers, and the first open grid cell."""
    xs = sorted({outline[0], outline[2]} | {min(max(box[k], outline[0]), outline[2]) for box in boxes for k in (0, 2)})
    ys = sorted({outline[1], outline[3]} | {min(max(box[k], outline[1]), outline[3]) for box in boxes for k in (1, 3)})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    covered = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
    for box in boxes:
        a0, a1 = (column[min(max(box[k], outline[0]), outline[2])] for k in (0, 2))
        b0, b1 = (row[min(max(box[k], outline[1]), outline[3])] for k in (1, 3))
        for index in range(b0, b1):
            covered[index][a0:a1] = b"\x01" * (a1 - a0)
    area = 0
    first = None
    for j, cells in enumerate(covered):
        for i, cell in enumerate(cells):
            if not cell:
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
                first = first or (xs[i], ys[j], xs[i + 1], ys[j + 1])
    return area, first


def compare(macro, layout, blocked_layers, supply_layers, clearance):
    failures = []
    dbu = layout["units"]
    x0, y0, x1, y1 = layout["die"]

    def to_dbu(box):
        return tuple(round(value * dbu) for value in box)

    if macro["origin"] != (0.0, 0.0) or (x0, y0) != (0, 0):
        failures.append("the die or the macro does not start at the origin")
    if to_dbu(macro["size"]) != (x1 - x0, y1 - y0):
        failures.append("macro size %g x %g um, die %g x %g um" % (*macro["size"], (x1 - x0) / dbu, (y1 - y0) / dbu))
    if macro["class"] != "BLOCK":
        failures.append("macro class %s" % macro["class"])

    lef_pins = {name: {(layer, to_dbu(box)) for layer, box in pin["shapes"]} for name, pin in macro["pins"].items()}
    for name in sorted(set(layout["pins"]) - set(lef_pins)):
        failures.append("pin %s of the DEF is missing from the LEF" % name)
    for name in sorted(set(lef_pins) - set(layout["pins"])):
        failures.append("pin %s of the LEF is not in the DEF" % name)
    matched = 0
    supplies = []
    for name in sorted(set(layout["pins"]) & set(lef_pins)):
        pin = layout["pins"][name]
        expected = set(pin["shapes"])
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            expected |= layout["straps"].get(pin["net"], set())
        if macro["pins"][name]["direction"] != pin["direction"] or macro["pins"][name]["use"] != pin["use"]:
            failures.append("pin %s is %s %s in the LEF and %s %s in the DEF" % (
                name, macro["pins"][name]["direction"], macro["pins"][name]["use"], pin["direction"], pin["use"]))
            continue
        missing = sorted(expected - lef_pins[name])
        extra = sorted(lef_pins[name] - expected)
        if missing or extra:
            shown = (missing or extra)[0]
            failures.append("pin %s differs: %d shapes missing and %d extra, first %s %s" % (
                name, len(missing), len(extra), shown[0], tuple(value / dbu for value in shown[1])))
            continue
        matched += 1
    for use in ("POWER", "GROUND"):
        if not any(layout["pins"][name]["use"] == use for name in supplies):
            failures.append("no %s pin" % use.lower())
    for name in supplies:
        layers = {layer for layer, _ in lef_pins.get(name, ())}
        if layers != set(supply_layers):
            failures.append("supply pin %s is on %s, not on %s" % (name, " ".join(sorted(layers)) or "no layer",
                                                                   " ".join(supply_layers)))

    # OBSTRUCTIONS
    # Every blocked layer must be covered over the outline by obstructions and pins, where a supply pin also
    # covers its clearance. The obstruction itself stays out of that clearance, or the top could not land on
    # the pin.
    outline = (0, 0, x1 - x0, y1 - y0)
    margin = round(clearance * dbu)
    supply_shapes = defaultdict(list)
    for name in supplies:
        for layer, (a0, b0, a1, b1) in lef_pins.get(name, ()):
            if layer in supply_layers:
                supply_shapes[layer].append((name, (a0 - margin, b0 - margin, a1 + margin, b1 + margin)))
    pin_shapes = defaultdict(list)
    for shapes in lef_pins.values():
        for layer, box in shapes:
            pin_shapes[layer].append(box)
    obstructions = {layer: [to_dbu(box) for box in boxes] for layer, boxes in macro["obstructions"].items()}
    for layer in sorted(set(obstructions) - set(blocked_layers)):
        failures.append("layer %s carries an obstruction" % layer)
    for layer in blocked_layers:
        cover = obstructions.get(layer, []) + pin_shapes[layer] + [box for _, box in supply_shapes[layer]]
        area, first = uncovered(outline, cover)
        if area:
            failures.append("layer %s is open over %.4f um2 outside the obstructions and pins, first piece %s" % (
                layer, area / dbu ** 2, tuple(value / dbu for value in first)))
        for name, keep_out in supply_shapes[layer]:
            hits = [box for box in obstructions.get(layer, []) if overlap(box, keep_out)]
            if hits:
                failures.append("layer %s has %d obstructions within %g um of supply pin %s, first %s" % (
                    layer, len(hits), clearance, name, tuple(value / dbu for value in hits[0])))
                break
    return matched, supplies, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--blocked", required=True, help="layers that must be blocked over the die but for the pins")
    parser.add_argument("--supply-layers", required=True, help="layers of the supply straps, which are pins")
    parser.add_argument("--clearance", required=True, type=float, help="um kept open around each supply pin")
    options = parser.parse_args()
    supply_layers = options.supply_layers.split()
    label = "LEF %s" % options.lef.split("/")[-1]
    try:
        layout = read_def(options.layout, supply_layers)
        macro = read_lef(options.lef, options.macro)
        matched, supplies, failures = compare(macro, layout, options.blocked.split(), supply_layers,
                                             options.clearance)
    except (Unreadable, ValueError, IndexError) as error:
        print("FAIL: %s: %s" % (label, error))
        return 1
    straps = sum(len(shapes) for shapes in layout["straps"].values())
    print("views: %s: macro %g x %g um, %d of %d DEF pins matched in layer and shape, supplies %s with %d straps" % (
        label, *macro["size"], matched, len(layout["pins"]), " ".join(supplies), straps))
    print("views: %s: obstructions on %s" % (label, " ".join(sorted(macro["obstructions"]))))
    return verdict(label, failures)


if __name__ == "__main__":
    sys.exit(main())
