#!/usr/bin/env python3
"""Splits the hold cells of two layouts by class, place, clock, stage and endpoint, from their hold records."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CLASSES = ("SRAM inputs", "clock-gate enables", "port inputs", "scan hops", "crossings and synchronizers",
           "other")
QUADRANTS = ("north-west", "north-east", "south-west", "south-east")


class CompareError(Exception):
    pass


def fail(text):
    raise CompareError(text)


# RECORDS
class Run:
    def __init__(self, label, folder, stages, near):
        self.label = label
        self.cells = {}
        cells_path = folder / "cells.tsv"
        layout_path = folder / "layout.tsv"
        for path in (cells_path, layout_path):
            if not path.is_file():
                fail(f"no {path.name} in {folder}: run make hold-record on this layout first")
        for number, line in enumerate(cells_path.read_text().splitlines(), 1):
            row = line.split("\t")
            if len(row) != 9 or row[5] not in CLASSES:
                fail(f"unparsed line {number} of {cells_path}: {line[:120]}")
            try:
                self.cells[row[0]] = {"area": float(row[2]), "x": float(row[3]), "y": float(row[4]),
                                      "class": row[5], "endpoint": row[7], "clock": row[8]}
            except ValueError:
                fail(f"unparsed line {number} of {cells_path}: {line[:120]}")
        if not self.cells:
            fail(f"no hold cells in {cells_path}")

        self.die = None
        self.macros = {}
        for line in layout_path.read_text().splitlines():
            row = line.split("\t")
            if row[0] == "die":
                self.die = tuple(float(value) for value in row[1:5])
            elif row[0] == "macro":
                self.macros[row[1].removesuffix(".u_macro")] = tuple(float(value) for value in row[3:7])
        if self.die is None:
            fail(f"no outline in {layout_path}")

        self.stage_names = [name for name, _ in stages]
        self.stage_of = {}
        for name, path in stages:
            if not path.is_file():
                fail(f"no hold cell list of stage {name} at {path}")
            for cell in path.read_text().split():
                self.stage_of.setdefault(cell, name)
        missing = [cell for cell in self.cells if cell not in self.stage_of]
        if missing:
            fail(f"{len(missing)} hold cells of run {label} are in no stage's layout, such as {missing[0]}")

        for name, cell in self.cells.items():
            cell["stage"] = self.stage_of[name]
            cell["quadrant"] = self.quadrant(cell)
            cell["macro"] = self.nearest_macro(cell, near)
            cell["group"] = endpoint_group(cell["endpoint"])

    def quadrant(self, cell):
        x0, y0, x1, y1 = self.die
        north = cell["y"] >= (y0 + y1) / 2
        east = cell["x"] >= (x0 + x1) / 2
        return ("north" if north else "south") + "-" + ("east" if east else "west")

    def nearest_macro(self, cell, near):
        distances = []
        for group, (mx0, my0, mx1, my1) in self.macros.items():
            dx = max(mx0 - cell["x"], 0, cell["x"] - mx1)
            dy = max(my0 - cell["y"], 0, cell["y"] - my1)
            distances.append(((dx * dx + dy * dy) ** 0.5, group))
        if not distances:
            return "none"
        distance, group = min(distances)
        return group if distance <= near else "none"

    def count(self, key, value):
        return sum(1 for cell in self.cells.values() if cell[key] == value)


def endpoint_group(endpoint):
    """The endpoint with its bit and row indices folded, so that one bus counts once."""
    return re.sub(r"\[\d+\]", "[*]", endpoint)


# TABLES
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return lines + [""]


def label(text):
    return text[0].upper() + text[1:]


def stage_label(stage):
    return re.sub(r"^eco", "ECO ", stage).rstrip() if stage.startswith("eco") else label(stage)


def literal(text):
    return f"``{text}``"


def change(base, new):
    return f"{new - base:+d}"


def split_table(title, heading, base, new, key, values, names=None):
    rows = []
    for value in values:
        before, after = base.count(key, value), new.count(key, value)
        rows.append([(names or {}).get(value, value), before, after, change(before, after)])
    rows.append(["All", len(base.cells), len(new.cells), change(len(base.cells), len(new.cells))])
    return list_table(title, [heading, f"Run {base.label}", f"Run {new.label}", "Change"], rows)


def stage_class_table(base, new, stages):
    header = ["Class"] + [f"{stage_label(stage)}, {run.label}" for stage in stages for run in (base, new)]
    rows = []
    for kind in CLASSES + ("all",):
        row = [label(kind)]
        for stage in stages:
            for run in (base, new):
                row.append(sum(1 for cell in run.cells.values()
                               if cell["stage"] == stage and (kind == "all" or cell["class"] == kind)))
        rows.append(row)
    return list_table("Hold cells by class and by the stage that added them", header, rows)


def group_table(base, new, rows_shown):
    before = Counter(cell["group"] for cell in base.cells.values())
    after = Counter(cell["group"] for cell in new.cells.values())
    groups = sorted(set(before) | set(after), key=lambda group: (-abs(after[group] - before[group]), group))
    rows = [[literal(group), before[group], after[group], change(before[group], after[group])]
            for group in groups[:rows_shown]]
    rest_before = sum(before[group] for group in groups[rows_shown:])
    rest_after = sum(after[group] for group in groups[rows_shown:])
    rows.append([f"The other {max(len(groups) - rows_shown, 0)} endpoint groups", rest_before, rest_after,
                 change(rest_before, rest_after)])
    return list_table(f"Hold cells by the endpoint that names their chain, the {rows_shown} largest changes",
                      ["Endpoint, indices folded", f"Run {base.label}", f"Run {new.label}", "Change"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs="+", action="append", required=True,
                        metavar=("LABEL RECORD_FOLDER", "STAGE=NAMES"),
                        help="a run's label, its hold record work folder and, in flow order, each stage's list "
                             "of hold cell names; give the base run first")
    parser.add_argument("--near", type=float, required=True, help="distance to a macro, um")
    parser.add_argument("--groups", type=int, default=15, help="endpoint groups shown")
    parser.add_argument("--tables", type=Path, required=True)
    parser.add_argument("--source", required=True, help="make target named in the generated file")
    arguments = parser.parse_args()

    try:
        if len(arguments.run) != 2:
            fail("give exactly two runs, the base first")
        runs = []
        for entry in arguments.run:
            if len(entry) < 3:
                fail(f"run {entry[0]} needs a record folder and at least one stage")
            stages = []
            for item in entry[2:]:
                name, _, path = item.partition("=")
                if not path:
                    fail(f"stage {item} of run {entry[0]} is not NAME=FILE")
                stages.append((name, Path(path)))
            runs.append(Run(entry[0], Path(entry[1]), stages, arguments.near))
        base, new = runs
        stages = list(dict.fromkeys(base.stage_names + new.stage_names))
        macros = sorted(set(base.macros) | set(new.macros))
        clocks = sorted({cell["clock"] for run in runs for cell in run.cells.values()})

        lines = [f".. Generated by scripts/hold_compare.py through {arguments.source}. Do not edit.", ""]
        lines += split_table("Hold cells by class", "Class", base, new, "class", CLASSES,
                             {kind: label(kind) for kind in CLASSES})
        lines += split_table("Hold cells by the stage that added them", "Stage", base, new, "stage", stages,
                             {stage: stage_label(stage) for stage in stages})
        lines += stage_class_table(base, new, stages)
        lines += split_table("Hold cells by quadrant of the die", "Region", base, new, "quadrant", QUADRANTS,
                             {quadrant: label(quadrant) for quadrant in QUADRANTS})
        names = {macro: literal(macro) for macro in macros}
        names["none"] = f"Farther than {arguments.near:g} um from every macro"
        lines += split_table(f"Hold cells by nearest macro, within {arguments.near:g} um of its outline", "Macro",
                             base, new, "macro", macros + ["none"], names)
        clock_names = {clock: literal(clock) for clock in clocks}
        clock_names["none"] = "None (SRAM pin or output port)"
        lines += split_table("Hold cells by the functional clock of their endpoint", "Clock", base, new, "clock",
                             clocks, clock_names)
        lines += group_table(base, new, arguments.groups)
    except CompareError as error:
        print(f"FAIL: {error}")
        return 1

    arguments.tables.parent.mkdir(parents=True, exist_ok=True)
    arguments.tables.write_text("\n".join(lines).rstrip() + "\n")
    print(f"hold cells: run {base.label} {len(base.cells)}, run {new.label} {len(new.cells)}")
    print(f"written {arguments.tables}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
