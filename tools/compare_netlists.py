#!/usr/bin/env python3
"""Compares two netlists register by register with eqcheck and lists the compare points that differ."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from equiv import without_port


def box_pins(netlist):
    """Instances of the netlist, to split a box pin's name into instance and pin."""
    names = set()
    for line in open(netlist):
        match = re.match(r"\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match:
            names.add(match.group(1).lstrip("\\"))
    return names


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def registers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if REGISTER_CELL.match(match.group(1)):
            found[match.group(2).lstrip("\\").split("$")[0]] = match
    return found


def cut_registers(golden, candidate):
    """Registers that only the candidate has become inputs of both netlists, so that every other register
    keeps its partner; what reads them then differs from the golden, which leaves the input unread."""
    golden_text = open(golden).read()
    candidate_text = open(candidate).read()
    golden_registers = registers(golden_text)
    cuts = []
    for base, match in sorted(registers(candidate_text).items(), key=lambda item: -item[1].start()):
        if base in golden_registers:
            continue
        output = re.search(r"\.QN?\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", match.group(3))
        if not output:
            sys.exit("compare: no output on the new register %s" % base)
        candidate_text = candidate_text[:match.start()] + candidate_text[match.end():]
        cuts.append((base, output.group(1).strip().lstrip("\\")))
    # Each cut net is renamed to a port name of its own, since net names differ between the netlists.
    ports = []
    for base, net in cuts:
        port = "cut_" + re.sub(r"\W", "_", base)
        if net.startswith("\\") or not re.match(r"^[A-Za-z_]\w*$", net):
            candidate_text = candidate_text.replace("\\%s " % net, port + " ")
        else:
            candidate_text = re.sub(r"(?<![\w$\\])%s(?![\w$])" % re.escape(net), port, candidate_text)
        ports.append(port)
    for path, text in ((golden, golden_text), (candidate, candidate_text)):
        for port in ports:
            text = re.sub(r"(module\s+\w+\s*\()", r"\g<1>%s, " % port, text, count=1)
            text = re.sub(r"(\);)", r"\1\n  input %s;" % port, text, count=1)
            text = re.sub(r"^\s*wire\s+%s\s*;\s*$" % port, "", text, flags=re.M)
        with open(path, "w") as handle:
            handle.write(text)
    return [base for base, _ in cuts]


def pair_renamed_registers(golden, candidate):
    """A register whose flop type changed keeps its RTL name but gets another type suffix ($_SDFF_ against
    $_SDFFE_), which the checker cannot pair. Such a register of the candidate takes the golden's name."""
    golden_registers = registers(open(golden).read())
    candidate_text = open(candidate).read()
    renamed = []
    for base, match in registers(candidate_text).items():
        if base not in golden_registers:
            continue
        old = match.group(2)
        new = golden_registers[base].group(2)
        if old == new:
            continue
        candidate_text = candidate_text.replace(" %s " % old, " %s " % new, 1)
        renamed.append(base)
    with open(candidate, "w") as handle:
        handle.write(candidate_text)
    return renamed


def endpoint(name, instances, ports):
    """The checker's name of a compare point, as the flow's cone script writes endpoints."""
    if name.endswith(":data"):
        return "register:%s:D" % name[:-len(":data")].split("$")[0]
    if ":" in name:
        sys.exit("compare: a difference at %s, which is no data input" % name)
    if name in ports:
        return "port:" + name
    parts = name.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        instance = ".".join(parts[:cut])
        if instance in instances:
            return "box:%s:%s" % (instance, ".".join(parts[cut:]))
    sys.exit("compare: no instance for the difference at %s" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--work", required=True, help="a real folder, not reached through a link")
    parser.add_argument("--out", required=True, help="the differing endpoints, one a line")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held, as NAME=VALUE")
    parser.add_argument("--drop-output", nargs="*", default=[], help="outputs that become wires in both")
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="cells without logic, such as taps and fill")
    parser.add_argument("--expect-equal", action="store_true", help="exit 1 unless the netlists are equal")
    parser.add_argument("--cut-new-registers", action="store_true",
                        help="registers of the candidate alone become inputs of both netlists")
    parser.add_argument("--free-registers", action="store_true",
                        help="registers of one netlist only (scan lockups) are allowed; names still pair the rest")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    for source, name in ((args.golden, "golden.v"), (args.candidate, "candidate.v")):
        shutil.copy(source, os.path.join(inputs, name))
        for port in args.drop_output:
            text = without_port(os.path.join(inputs, name), port)
            with open(os.path.join(inputs, name), "w") as handle:
                handle.write(text)

    renamed = pair_renamed_registers(os.path.join(inputs, "golden.v"), os.path.join(inputs, "candidate.v"))
    if renamed:
        print("compare: %d registers of another flop type paired by name: %s" % (len(renamed), ", ".join(renamed)))

    if args.cut_new_registers:
        cuts = cut_registers(os.path.join(inputs, "golden.v"), os.path.join(inputs, "candidate.v"))
        print("compare: %d registers of the candidate alone cut: %s" % (len(cuts), ", ".join(cuts)))

    # Registers are paired by name, so a difference stays at the register whose next state changed.
    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs)
    registers = "registers: free\nmode: replace" if args.free_registers else "registers: paired\nmode: strict"
    job = f"""input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
{registers}
clock: [{", ".join(args.clocks)}]
control_rule: off
constants: {{{", ".join(args.hold).replace("=", ": ")}}}
ignored_cells: [{", ".join(args.ignore_cells)}]
threads: {args.threads}
budget_wall_s: {args.wall}
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'equiv.log'
"""
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode not in (0, 1):
        sys.exit("compare: no answer from the checker (exit %d), see %s" % (result.returncode, work))

    report = json.load(open(os.path.join(work, "report.json")))
    comparison = report["comparison"]
    if comparison.get("differences_truncated"):
        sys.exit("compare: the checker cut its list of differences short")
    if comparison["differences_found"] != len(comparison.get("differences", [])):
        sys.exit("compare: the checker found %d differences and listed %d" %
                 (comparison["differences_found"], len(comparison.get("differences", []))))
    instances = box_pins(args.candidate)
    ports = set()
    for line in open(args.candidate):
        match = re.match(r"\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if match and match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            ports.update("%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1))
        elif match:
            ports.add(match.group(4))
    points = sorted({endpoint(entry["candidate"], instances, ports) for entry in comparison["differences"]})
    with open(args.out, "w") as handle:
        handle.write("".join(point + "\n" for point in points))
    print("compare: %s, %d compare points differ" % (report["verdict"], len(points)))
    if args.expect_equal and (result.returncode != 0 or points):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
