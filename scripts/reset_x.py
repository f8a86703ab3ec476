#!/usr/bin/env python3
"""Runs a netlist from all X through its resets and checks that no control output is unknown afterwards."""
import argparse
import pathlib
import re

import netlist_bench

CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_start", "out_end", "out_gap", "axi_awvalid", "axi_wvalid",
                   "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready", "apb_pready", "apb_pslverr"]
RESULT = re.compile(r"^reset x: (\w+) samples (\d+), unknown (\d+)(?:, first at ([\d.]+) ns)?: (PASS|FAIL)$",
                    re.MULTILINE)
RELEASE = re.compile(r"^reset x: (\w+_rst_n) released at ([\d.]+) ns$", re.MULTILINE)
WINDOW = re.compile(r"^reset x: (checks start at|checked until) ([\d.]+) ns$", re.MULTILINE)
INIT = re.compile(r"^reset x: initialization (ended (\d+) core cycles after release, at ([\d.]+) ns|"
                  r"did not end within (\d+) core cycles: FAIL)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs TOP FILELIST LOG PLUSARGS")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = netlist_bench.Report("reset x", work / "report.txt")
    report.say("netlist %s" % args.netlist)
    netlist_bench.require_files(report, [args.netlist, args.bench] + args.models)

    file_list = work / "files.f"
    netlist_bench.write_file_list(file_list, args.models + [args.netlist, args.bench],
                                  [pathlib.Path(args.bench).parent])
    status, log = netlist_bench.simulate(report, args.simulator, "reset_x_tb", file_list, work / "sim.log", [])

    init = INIT.search(log)
    for name, time in RELEASE.findall(log):
        report.say("%s released at %s ns" % (name, time))
    if not init:
        report.fail("the testbench reported no end of initialization")
    elif init.group(2) is None:
        report.fail("initialization did not end within %s core cycles (in_ready never rose)" % init.group(4))
    else:
        report.say("initialization ended %s core cycles after the core reset, at %s ns" % (init.group(2), init.group(3)))
    window = dict(WINDOW.findall(log))
    if len(window) == 2:
        report.say("control outputs checked at falling edges of their own clock from %s to %s ns"
                   % (window["checks start at"], window["checked until"]))

    results = {match[0]: match for match in RESULT.findall(log)}
    report.say("")
    report.say("output        samples  unknown  first unknown (ns)  result")
    for name in CONTROL_OUTPUTS:
        if name not in results:
            report.fail("%s: no result in the simulation log" % name)
            continue
        _, samples, unknown, first, verdict = results[name]
        report.say("%-12s  %7s  %7s  %18s  %s" % (name, samples, unknown, first or "-", verdict))
        if verdict != "PASS":
            report.fail("%s is unknown in %s of %s samples after reset" % (name, unknown, samples)
                        if int(unknown) else "%s was never sampled" % name)
    if status != 0:
        report.fail("the simulator ended with exit %d" % status)
    if "known after reset: PASS" not in log and not report.failures:
        report.fail("the testbench did not finish")
    report.finish()


if __name__ == "__main__":
    main()
