#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist and checks what comes out of each."""
import argparse
import collections
import csv
import pathlib
import re

import netlist_bench

CHAINS = 8
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|INV)")
FAULTS_SHOWN = 4
RESULT = re.compile(r"^scan chain (\d+): stages (-?\d+) of (\d+), inverting (\d) of (\d), "
                    r"mismatches (\d+), unknown (\d+): (PASS|FAIL)$", re.MULTILINE)


def read_chains(report, path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "position", "domain", "instance", "kind"}:
        report.fail("%s has no chain, position, domain, instance and kind columns" % path)
        report.finish()
    chains = collections.defaultdict(list)
    for row in rows:
        chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(CHAINS)):
        report.fail("the chain list holds chains %s, not 0 to %d" % (sorted(chains), CHAINS - 1))
    for index, members in chains.items():
        positions = [int(row["position"]) for row in members]
        if positions != list(range(len(members))):
            report.fail("chain %d: positions are not 0 to %d in order" % (index, len(members) - 1))
    return chains


def net_drivers(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in netlist_bench.pin_nets(pins).items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
    return drivers


# Walks back from a net through buffers and inverters to the flop, latch or port that drives it.
def source_of(net, instances, drivers):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions
        name = drivers[net][0]
        master = instances[name][0]
        if not BUFFER.match(master):
            return name, inversions
        inversions += master.startswith("INV")
        net = netlist_bench.pin_nets(instances[name][1]).get("A", "")
    return net, inversions


# The chain as the netlist wires it, against the list. A flop adds one cycle and, with only QN, one
# inversion. The lockup latch adds neither, since it is open while the clock of the flop ahead is low.
def trace_chain(report, index, members, instances, drivers):
    faults = []
    stages = 0
    inversions = 0
    previous = "scan_in[%d]" % index
    for row in members:
        name = netlist_bench.plain_name(row["instance"])
        if name not in instances:
            faults.append("%s is not in the netlist" % name)
            break
        master, pins = instances[name]
        nets = netlist_bench.pin_nets(pins)
        latch = row["kind"] == "latch"
        if latch and not LATCH.match(master):
            faults.append("lockup %s is a %s, not a latch" % (name, master))
        source, path_inversions = source_of(nets.get("D" if latch else "SI", ""), instances, drivers)
        if source != previous:
            faults.append("position %s, %s takes its scan input from %s, the list says %s"
                          % (row["position"], name, source, previous))
        inversions += path_inversions
        if not latch:
            stages += 1
            inversions += "QN" in nets
        previous = name
    source, path_inversions = source_of("scan_out[%d]" % index, instances, drivers)
    if source != previous:
        faults.append("scan_out[%d] comes from %s, the list ends on %s" % (index, source, previous))
    for fault in faults[:FAULTS_SHOWN]:
        report.fail("chain %d: %s" % (index, fault))
    if len(faults) > FAULTS_SHOWN:
        report.fail("chain %d: %d more stages disagree with the list" % (index, len(faults) - FAULTS_SHOWN))
    return stages, inversions + path_inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain list of the stage that wrote the netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs TOP FILELIST LOG PLUSARGS")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = netlist_bench.Report("scan shift", work / "report.txt")
    report.say("netlist %s" % args.netlist)
    report.say("chain list %s" % args.chains)
    netlist_bench.require_files(report, [args.netlist, args.chains, args.bench] + args.models)

    if pathlib.Path(args.chains).stat().st_mtime > pathlib.Path(args.netlist).stat().st_mtime:
        report.say("note: the chain list is newer than the netlist, so they may come from different runs")
    chains = read_chains(report, args.chains)
    instances = netlist_bench.netlist_instances(args.netlist)
    listed = {netlist_bench.plain_name(row["instance"]) for members in chains.values() for row in members}
    scan_flops = {name for name, (master, pins) in instances.items() if re.search(r"\.SI\s*\(", pins)}
    loose = sorted(scan_flops - listed)
    if loose:
        report.fail("%d scan flops of the netlist are on no chain, such as %s" % (len(loose), loose[0]))

    drivers = net_drivers(instances, netlist_bench.model_outputs(args.models))
    expected = {}
    for index in sorted(chains):
        expected[index] = trace_chain(report, index, chains[index], instances, drivers)

    expect_file = work / "chains.txt"
    expect_file.write_text("".join("%d %d %d\n" % (index, *expected[index]) for index in sorted(expected)))
    file_list = work / "files.f"
    netlist_bench.write_file_list(file_list, args.models + [args.netlist, args.bench],
                                  [pathlib.Path(args.bench).parent])
    status, log = netlist_bench.simulate(report, args.simulator, "scan_shift_tb", file_list, work / "sim.log",
                                         ["+chains=%s" % expect_file.resolve()])

    results = {int(match[0]): match for match in RESULT.findall(log)}
    report.say("")
    report.say("chain  listed  shifted  inversions  inverts  seen  mismatches  unknown  result")
    for index in sorted(expected):
        stages, inversions = expected[index]
        if index not in results:
            report.fail("chain %d: no result in the simulation log" % index)
            continue
        _, shifted, _, seen_inverting, _, wrong, unknown, verdict = results[index]
        shifted = int(shifted)
        report.say("%5d  %6d  %7s  %10d  %7s  %4s  %10s  %7s  %s"
                   % (index, stages, shifted if shifted >= 0 else "none", inversions,
                      "yes" if inversions % 2 else "no", ("yes" if int(seen_inverting) else "no")
                      if shifted >= 0 else "-", wrong, unknown, verdict))
        if verdict != "PASS":
            reasons = []
            if shifted < 0:
                reasons.append("the output follows the input at no delay")
            elif shifted != stages:
                reasons.append("%d stages shift, the chain list has %d" % (shifted, stages))
            elif int(seen_inverting) != inversions % 2:
                reasons.append("the polarity differs from %d inversions" % inversions)
            if int(unknown):
                reasons.append("%s unknown values after the flush" % unknown)
            report.fail("chain %d: %s" % (index, ", ".join(reasons) or "mismatches"))
    if status != 0:
        report.fail("the simulator ended with exit %d" % status)
    if "all %d chains PASS" % CHAINS not in log and not report.failures:
        report.fail("the testbench did not finish")
    report.finish()


if __name__ == "__main__":
    main()
