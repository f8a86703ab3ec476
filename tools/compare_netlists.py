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


def cut_unpaired(text, others):
    """Removes the registers of a netlist that the other lacks and renames each one's output net to a port."""
    cuts = []
    for base, match in sorted(registers(text).items(), key=lambda item: -item[1].start()):
        if base in others:
            continue
        output = re.search(r"\.QN?\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", match.group(3))
        if not output:
            sys.exit("compare: no output on the unpaired register %s" % base)
        text = text[:match.start()] + text[match.end():]
        cuts.append((base, output.group(1).strip().lstrip("\\")))
    # Each cut net is renamed to a port name of its own, since net names differ between the netlists.
    for base, net in cuts:
        port = "cut_" + re.sub(r"\W", "_", base)
        if net.startswith("\\") or not re.match(r"^[A-Za-z_]\w*$", net):
            text = text.replace("\\%s " % net, port + " ")
        else:
            text = re.sub(r"(?<![\w$\\])%s(?![\w$])" % re.escape(net), port, text)
    return text, [base for base, _ in cuts]


def cut_registers(golden, candidate):
    """Registers that only one netlist has become inputs of both, so that every other register keeps its
    partner; what reads them then differs, since the other netlist leaves the input unread."""
    golden_text = open(golden).read()
    candidate_text = open(candidate).read()
    golden_registers = registers(golden_text)
    candidate_registers = registers(candidate_text)
    candidate_text, added = cut_unpaired(candidate_text, golden_registers)
    golden_text, dropped = cut_unpaired(golden_text, candidate_registers)
    ports = ["cut_" + re.sub(r"\W", "_", base) for base in added + dropped]
    for path, text in ((golden, golden_text), (candidate, candidate_text)):
        with open(path, "w") as handle:
            handle.write(add_input_ports(text, ports))
    return added, dropped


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


def add_input_ports(text, ports):
    """Declares each name as an input of the top module."""
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\()", r"\g<1>%s, " % port, text, count=1)
        text = re.sub(r"(\);)", r"\1\n  input %s;" % port, text, count=1)
        text = re.sub(r"^\s*wire\s+%s\s*;\s*$" % port, "", text, flags=re.M)
    return text


def instance_span(text, name):
    """The start and end of the connection list of the named instance."""
    match = re.search(r"^\s*\w+\s+\\?%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        return None
    return match.end(), text.index(");", match.end())


def hold_point(text, name, port, instances):
    """The compare point takes its value from the port instead of its own logic: a register's data input, a
    bit of a box pin, or an output."""
    if name.endswith(":data"):
        span = instance_span(text, name[:-len(":data")])
        if not span:
            sys.exit("compare: no register %s to hold" % name)
        body, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(%s)" % port, text[span[0]:span[1]], count=1)
        if count != 1:
            sys.exit("compare: no data pin on %s" % name)
        return text[:span[0]] + body + text[span[1]:]
    parts = name.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        instance = ".".join(parts[:cut])
        if instance not in instances:
            continue
        pin = re.match(r"^(\w+)(?:\[(\d+)\])?$", ".".join(parts[cut:]))
        span = instance_span(text, instance)
        if not pin or not span:
            break
        body = text[span[0]:span[1]]
        connection = re.search(r"\.%s\(\s*(\{[^}]*\}|[^()]*?)\s*\)" % pin.group(1), body)
        if not connection:
            break
        value = connection.group(1)
        if pin.group(2) is None:
            value = port
        elif value.startswith("{"):
            nets = [net.strip() for net in value[1:-1].split(",")]
            nets[len(nets) - 1 - int(pin.group(2))] = port
            value = "{ %s }" % ", ".join(nets)
        else:
            break
        body = body[:connection.start(1)] + value + body[connection.end(1):]
        return text[:span[0]] + body + text[span[1]:]
    if re.search(r"^\s*output\s+%s\s*;" % re.escape(name), text, re.M):
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        kept = ", ".join(item.strip() for item in header.group(1).split(",") if item.strip() != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        return re.sub(r"^(\s*)output\s+%s\s*;" % re.escape(name), r"\1wire %s;" % name, text, count=1, flags=re.M)
    sys.exit("compare: cannot hold the compare point %s" % name)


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
                        help="registers of one netlist alone become inputs of both netlists")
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
        added, dropped = cut_registers(os.path.join(inputs, "golden.v"), os.path.join(inputs, "candidate.v"))
        print("compare: %d registers of the candidate alone cut: %s" % (len(added), ", ".join(added)))
        print("compare: %d registers of the golden alone cut: %s" % (len(dropped), ", ".join(dropped)))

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
    # eqcheck 0.14.0 ends at the first difference that it finds, and lists the differing points from a
    # diagnosis that may leave the others undecided, marking the list as cut short. The points listed are then
    # held, in both netlists, at an input port of their own, and the checker runs again on the rest, until it
    # decides every point. A comparison that must find the netlists equal stops at the first difference.
    golden_path = os.path.join(inputs, "golden.v")
    candidate_path = os.path.join(inputs, "candidate.v")
    golden_instances = box_pins(golden_path)
    candidate_instances = box_pins(candidate_path)
    differences = {}
    for run in range(1, 21):
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
        if result.returncode not in (0, 1):
            sys.exit("compare: no answer from the checker (exit %d), see %s" % (result.returncode, work))
        report = json.load(open(os.path.join(work, "report.json")))
        comparison = report["comparison"]
        listed = comparison.get("differences", [])
        if comparison["differences_found"] != len(listed):
            sys.exit("compare: the checker found %d differences and listed %d" %
                     (comparison["differences_found"], len(listed)))
        for entry in listed:
            differences[entry["candidate"]] = entry
        if not comparison.get("differences_truncated"):
            break
        if args.expect_equal:
            break
        if not listed:
            sys.exit("compare: the checker cut its list of differences short and listed none")
        print("compare: run %d listed %d differing points and left %s undecided; they are held for the next run"
              % (run, len(listed), report.get("diagnosis", {}).get("undecided", "some")))
        for path, key, found in ((golden_path, "golden", golden_instances),
                                 (candidate_path, "candidate", candidate_instances)):
            text = open(path).read()
            ports = []
            for number, entry in enumerate(listed):
                port = "held_%d_%d" % (run, number)
                text = hold_point(text, entry[key], port, found)
                ports.append(port)
            with open(path, "w") as handle:
                handle.write(add_input_ports(text, ports))
    else:
        sys.exit("compare: the checker left points undecided in every run")
    if args.expect_equal and comparison.get("differences_truncated"):
        print("compare: the checker ended at a difference and marked its list as cut short")
    instances = box_pins(args.candidate)
    ports = set()
    for line in open(args.candidate):
        match = re.match(r"\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if match and match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            ports.update("%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1))
        elif match:
            ports.add(match.group(4))
    points = sorted({endpoint(entry["candidate"], instances, ports) for entry in differences.values()})
    with open(args.out, "w") as handle:
        handle.write("".join(point + "\n" for point in points))
    print("compare: %s, %d compare points differ" % ("NOT-EQUIVALENT" if points else report["verdict"], len(points)))
    if args.expect_equal and (result.returncode != 0 or points):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
