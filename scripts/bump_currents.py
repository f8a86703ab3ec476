#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

from bump_sources import COLUMNS_UM, PAD_UM, ROWS_UM, bump_net

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
LAYER = re.compile(r"^[A-Za-z][A-Za-z0-9_]*$")
EDGE_TOLERANCE_UM = 1e-6


class Refused(Exception):
    pass


def bumps(net):
    return [(x, y) for column, x in enumerate(COLUMNS_UM) for row, y in enumerate(ROWS_UM)
            if bump_net(column, row) == net]


def under_pad(x, y, bump):
    half = PAD_UM / 2 + EDGE_TOLERANCE_UM
    return abs(x - bump[0]) <= half and abs(y - bump[1]) <= half


# CURRENT MAP
# Every row is one resistor of the grid and the magnitude of its current in A. A resistor with one node
# under a pad and the other outside it carries current across that pad's edge.
def edge_currents(path, places):
    totals = {place: 0.0 for place in places}
    try:
        lines = open(path)
    except OSError as error:
        raise Refused("%s: %s" % (path, error.strerror))
    with lines:
        first = lines.readline().rstrip("\n")
        if first != HEADER:
            raise Refused("%s line 1: not the header of a current map: %r" % (path, first))
        rows = 0
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or not LAYER.match(fields[0]) or not LAYER.match(fields[3]):
                    raise ValueError
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)) or current < 0:
                    raise ValueError
            except ValueError:
                raise Refused("%s line %d: unparsed line %r" % (path, number, line.rstrip("\n")))
            rows += 1
            for place in places:
                if under_pad(x0, y0, place) != under_pad(x1, y1, place):
                    totals[place] += current
    if not rows:
        raise Refused("%s holds no resistor" % path)
    return totals


# RAIL CURRENT
# The IR run's log gives the power that it spread over the cells and the VDD supply voltage.
def rail_current(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused("%s: %s" % (path, error.strerror))
    values = {}
    for name in ("Total power", "Supply voltage"):
        found = re.findall(r"^%s\s*:\s*(\S+)\s+(W|V)\s*$" % name, text, flags=re.M)
        if len(found) != 1:
            raise Refused("%s: %d lines of %s, 1 expected" % (path, len(found), name))
        try:
            values[name] = float(found[0][0])
        except ValueError:
            raise Refused("%s: unparsed %s %r" % (path, name, found[0][0]))
    if values["Supply voltage"] <= 0:
        raise Refused("%s: supply voltage %g V" % (path, values["Supply voltage"]))
    return values["Total power"] / values["Supply voltage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report folder of the sign-off run")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    ir = Path(options.signoff) / "ir"
    lines = []
    try:
        rail_ma = rail_current(ir / "VDD.log") * 1e3
        for net in ("VDD", "VSS"):
            places = bumps(net)
            totals = edge_currents(ir / ("%s.current.csv" % net), places)
            for place in places:
                if totals[place] <= 0:
                    raise Refused("no current crosses the pad edge of the %s bump at (%.3f, %.3f)" % (net, *place))
                lines.append("%s bump (%7.3f, %7.3f)  %6.2f mA" % (net, *place, totals[place] * 1e3))
            low = min(places, key=totals.get)
            high = max(places, key=totals.get)
            lines.append("%s %d bumps  least %.2f mA at (%.3f, %.3f)  most %.2f mA at (%.3f, %.3f)  sum %.1f mA  "
                         "rail %.1f mA" % (net, len(places), totals[low] * 1e3, *low, totals[high] * 1e3, *high,
                                           sum(totals.values()) * 1e3, rail_ma))
        status = 0
    except Refused as error:
        lines.append("FAIL: bump_currents: %s" % error)
        status = 1
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
