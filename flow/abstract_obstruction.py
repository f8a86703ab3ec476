#!/usr/bin/env python3
"""Blocks the supply layers of an abstract LEF everywhere but around its supply pins."""

import argparse
import sys


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def read_macro(lines):
    units = None
    size = None
    supplies = []
    pin = None
    use = None
    layer = None
    in_port = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            shapes.append((layer, tuple(float(word) for word in words[1:5])))
        elif in_port and words[0] == "END":
            in_port = False
        elif pin and words == ["END", pin]:
            if use in ("POWER", "GROUND"):
                supplies.append((pin, shapes))
            pin = None
    if units is None or size is None or not supplies:
        raise ValueError("the abstract has no units, size or supply pins")
    return units, size, supplies


def open_rectangles(outline, holes):
    # Slabs between the holes' edges in y, each cut by the holes that span it, with equal columns joined upward
    width, height = outline
    edges = sorted({0, height} | {y for _, y0, _, y1 in holes for y in (y0, y1) if 0 < y < height})
    tiles = []
    running = {}
    for low, high in zip(edges, edges[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= low and y1 >= high)
        gaps = []
        left = 0
        for x0, x1 in spans:
            if x0 > left:
                gaps.append((left, x0))
            left = max(left, x1)
        if left < width:
            gaps.append((left, width))
        for gap in list(running):
            if gap not in gaps:
                tiles.append((gap[0], running.pop(gap), gap[1], low))
        for gap in gaps:
            running.setdefault(gap, low)
    for gap, low in running.items():
        tiles.append((gap[0], low, gap[1], height))
    return sorted(tiles, key=lambda tile: (tile[1], tile[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="abstract as the writer left it")
    parser.add_argument("--target", required=True)
    parser.add_argument("--blocked", required=True, help="layers whose obstructions of the writer are kept")
    parser.add_argument("--supply-layers", required=True, help="layers blocked everywhere but around the supply pins")
    parser.add_argument("--clearance", required=True, type=float, help="um kept open around each supply pin shape")
    options = parser.parse_args()
    blocked = options.blocked.split()
    supply_layers = options.supply_layers.split()

    lines = open(options.source).read().splitlines()
    units, size, supplies = read_macro(lines)
    outline = tuple(round(value * units) for value in size)
    clearance = round(options.clearance * units)

    # SUPPLY LAYERS
    added = []
    for layer in supply_layers:
        holes = []
        for _, shapes in supplies:
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    x0, y0, x1, y1 = (round(value * units) for value in box)
                    holes.append((max(0, x0 - clearance), max(0, y0 - clearance),
                                  min(outline[0], x1 + clearance), min(outline[1], y1 + clearance)))
        if not holes:
            raise ValueError("no supply pin on %s" % layer)
        # Cut along the straps, which gives the fewest rectangles.
        tiles = open_rectangles(outline, holes)
        across = open_rectangles(outline[::-1], [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes])
        if len(across) < len(tiles):
            tiles = sorted(((x0, y0, x1, y1) for y0, x0, y1, x1 in across), key=lambda tile: (tile[0], tile[1]))
        added.append("    LAYER %s ;" % layer)
        added += ["     RECT  %s ;" % " ".join(number(value / units) for value in tile) for tile in tiles]
        print("views: abstract obstruction on %s in %d rectangles around %d pin shapes" % (layer, len(tiles), len(holes)))

    # OBSTRUCTIONS
    # The writer blocks every layer in use, the Vt layers and the supply layers included, each over the whole
    # outline. Only the signal layers keep those.
    result = []
    in_obstruction = False
    keep = True
    replaced = False
    for line in lines:
        words = line.replace(";", " ").split()
        head = words[0] if words else ""
        if head == "OBS":
            in_obstruction = True
        elif in_obstruction and head == "END":
            result += added
            in_obstruction = False
            keep = True
            replaced = True
        elif in_obstruction and head == "LAYER":
            keep = words[1] in blocked
        if keep:
            result.append(line)
    if not replaced:
        raise ValueError("the abstract has no obstructions")
    with open(options.target, "w") as target:
        target.write("\n".join(result) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print("views: abstract obstruction: %s" % error, file=sys.stderr)
        sys.exit(1)
