#!/usr/bin/env python3

import argparse
import sys

from check_timing_model import TOLERANCE_PS, TOLERANCE_SHARE, Unreadable, read_model

from verdict import verdict


# LAYOUT LATENCY
# One row for each tree of a clock tree measurement: mode, corner, tree, sinks, earliest, latest, mean.
def read_tables(paths):
    trees = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable("%s: %s" % (path, error.strerror))
        if not lines:
            raise Unreadable("%s is empty" % path)
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                mode, corner, tree = fields[:3]
                sinks = int(fields[3])
                earliest, latest, mean = (float(value) for value in fields[4:])
            except ValueError:
                raise Unreadable("%s line %d: unparsed line %r" % (path, number, line))
            if (mode, tree) in trees:
                raise Unreadable("%s line %d: tree %s in %s a second time" % (path, number, tree, mode))
            trees[(mode, tree)] = (sinks, earliest, latest)
    return trees


def read_pins(words):
    pins = []
    for word in words:
        try:
            pin, rest = word.split("=")
            mode, trees = rest.split(":")
        except ValueError:
            raise Unreadable("--pin %r is not PIN=MODE:TREE,TREE" % word)
        pins.append((pin, mode, trees.split(",")))
    return pins


# COMPARISON
# The model's clock-tree paths are read at an input transition of 0 ps, the transition of a clock port that
# the constraints give no driving cell.
def compare(model, trees, pins):
    results = []
    failures = []
    for pin, mode, names in pins:
        if pin not in model:
            failures.append("%s is missing from the model" % pin)
            continue
        missing = [name for name in names if (mode, name) not in trees]
        if missing:
            failures.append("%s: no measurement of the %s tree in %s" % (pin, " and ".join(missing), mode))
            continue
        earliest = min(trees[(mode, name)][1] for name in names)
        latest = max(trees[(mode, name)][2] for name in names)
        for kind, layout in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
            arcs = [arc for arc in model[pin]["arcs"] if arc["type"] == kind]
            table = arcs[0]["tables"].get("cell_rise") if len(arcs) == 1 else None
            if table is None:
                failures.append("%s: %d %s arcs with a rise table in the model, 1 expected" % (pin, len(arcs), kind))
                continue
            modelled = table.lookup({"input_net_transition": 0.0})
            results.append((pin, kind, mode, "+".join(names), layout, modelled))
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout))
            if abs(modelled - layout) > allowed:
                failures.append("%s %s: model %.2f ps, layout %.2f ps, beyond %.2f ps" % (
                    pin, kind, modelled, layout, allowed))
    return results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", action="append", required=True, help="PIN=MODE:TREE,TREE")
    options = parser.parse_args()
    label = "latency %s" % options.model.split("/")[-1]
    try:
        model = read_model(options.model, options.cell)
        trees = read_tables(options.tables)
        results, failures = compare(model, trees, read_pins(options.pin))
    except Unreadable as error:
        print("FAIL: %s: %s" % (label, error))
        return 1

    for pin, kind, mode, names, layout, modelled in results:
        edge = "latest" if kind.startswith("max") else "earliest"
        print("views: %s: %s %s sink %.2f ps in the layout (%s, %s), model %.2f ps" % (
            label, pin, edge, layout, mode, names, modelled))
    return verdict(label, failures)


if __name__ == "__main__":
    sys.exit(main())
