#!/usr/bin/env python3
"""Lists the start cells that an ECO removed or moved, as a TOML array for the except list of [frozen]."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"eco_except: {path}: unread component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
    sys.exit(f"eco_except: {path}: no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF the ECO wrote")
    parser.add_argument("--width", type=int, default=110)
    args = parser.parse_args()

    start = read_components(args.start)
    eco = read_components(args.eco)
    if not start or not eco:
        sys.exit("eco_except: a DEF has no components")

    # Fill is removed and inserted again by every ECO round, so it is not compared.
    removed = sorted(name for name in start if name not in eco and not name.startswith("FILLER_"))
    moved = sorted(name for name, cell in start.items()
                   if name in eco and not name.startswith("FILLER_") and cell[1:] != eco[name][1:])
    print(f"# {len(removed)} removed, {len(moved)} moved: {' '.join(moved)}", file=sys.stderr)

    # A DEF name may hold backslashes, which a TOML string doubles.
    names = ['"%s"' % name.replace("\\", "\\\\") for name in moved + removed]
    lines = []
    line = ""
    for name in names:
        if line and len(line) + len(name) + 2 > args.width:
            lines.append(line + ",")
            line = ""
        line = f"{line}, {name}" if line else name
    if line:
        lines.append(line)
    print("[" + "\n ".join(lines) + "]")


if __name__ == "__main__":
    main()
