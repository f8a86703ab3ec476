#!/usr/bin/env python3
"""Proves the layout's netlist equal to the RTL with eqcheck, with scan held off."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def without_port(netlist, port):
    """The scan outputs are not in the reference: they become plain wires of the netlist."""
    text = open(netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: no output %s in %s" % (port, netlist))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="from gatesyn ref, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--stages", required=True, help="the synthesis run's --stages folder")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--work", required=True, help="a real folder, not reached through a link")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(without_port(args.netlist, "scan_out"))

    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs)
    clocks = ", ".join(args.clocks)
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{scan_en: 0, scan_mode: 0}}
control_rule: off
ignored_cells: [TAPCELL_ASAP7_75t_L]
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
log_file: 'equiv.log'
"""
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
