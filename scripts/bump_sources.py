#!/usr/bin/env python3

import argparse
import re
import sys

# BUMP PLAN
# Positions in um from the block's origin, in the block's own orientation.
PITCH_UM = 43.2
COLUMNS_UM = [5.76 + PITCH_UM * column for column in range(5)]
ROWS_UM = [18.36 + PITCH_UM * row for row in range(4)]
PAD_UM = 16.0                # contact on M9, square, centred on the bump


def bump_net(column, row):
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def read_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", line)
                if stripe and net in straps:
                    width, x, y_start, x_end, y_end = stripe.groups()
                    if x_end != "*" and x_end != x:
                        sys.exit("bump_sources: M9 stripe of %s is not upright: %s" % (net, line.strip()))
                    straps[net].append(tuple(int(value) / units for value in (x, y_start, y_end, width)))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources: no M9 straps of VDD and VSS in %s" % def_path)
    return straps


def points_under(bump_x, bump_y, straps):
    """Centres of the strap-wide squares that tile each strap lying wholly under the pad."""
    half = PAD_UM / 2
    points = []
    for x, y_start, y_end, width in straps:
        if x - width / 2 < bump_x - half or x + width / 2 > bump_x + half:
            continue
        bottom = max(bump_y - half, min(y_start, y_end))
        top = min(bump_y + half, max(y_start, y_end))
        y = bottom + width / 2
        while y <= top - width / 2 + 1e-6:
            points.append((x, y))
            y += width
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_path)
    sources = {"VDD": [], "VSS": []}
    for column, bump_x in enumerate(COLUMNS_UM):
        for row, bump_y in enumerate(ROWS_UM):
            net = bump_net(column, row)
            points = points_under(bump_x, bump_y, straps[net])
            if not points:
                sys.exit("bump_sources: no %s strap under the bump at (%.3f, %.3f)" % (net, bump_x, bump_y))
            sources[net] += points

    for net, points in sources.items():
        listed = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (net, listed))


if __name__ == "__main__":
    main()
