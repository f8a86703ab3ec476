#!/usr/bin/env python3
"""Fails when a reset synchronizer's output reaches the data or enable input of a flop on the write side of a
clock-crossing FIFO from one domain to another."""
import argparse
import collections
import json
import pathlib
import subprocess

import netlist_bench

# Inputs of each flop type that are sampled at the clock edge. Clock, asynchronous reset and load pins are left
# out.
SAMPLED_INPUTS = {
    "$dff": ["D"], "$dffe": ["D", "EN"], "$adff": ["D"], "$adffe": ["D", "EN"], "$aldff": ["D"],
    "$aldffe": ["D", "EN"], "$dffsr": ["D"], "$dffsre": ["D", "EN"], "$sdff": ["D", "SRST"],
    "$sdffe": ["D", "EN", "SRST"], "$sdffce": ["D", "EN", "SRST"],
}
BITWISE = {"$buf", "$not", "$pos", "$and", "$or", "$xor", "$xnor"}


def is_bit(bit):
    return isinstance(bit, int)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port, "input")
                for index, bit in enumerate(bits):
                    if not is_bit(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))
        self.port_of_bit = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    if is_bit(bit):
                        self.port_of_bit[bit] = port
        self.bit_names = collections.defaultdict(list)
        for net, info in sorted(module["netnames"].items(), key=lambda item: (item[0].count("."), item[0])):
            if net.startswith("$"):
                continue
            for index, bit in enumerate(info["bits"]):
                if is_bit(bit):
                    self.bit_names[bit].append(net if len(info["bits"]) == 1 else "%s[%d]" % (net, index))

    def sequential(self, name):
        return self.cells[name]["type"] in SAMPLED_INPUTS

    def ports(self, name, direction):
        cell = self.cells[name]
        return [port for port in cell["connections"] if cell["port_directions"].get(port, "input") == direction]

    def all_bits(self, name, direction):
        cell = self.cells[name]
        return [bit for port in self.ports(name, direction) for bit in cell["connections"][port] if is_bit(bit)]

    # Bits of a combinational cell that one input bit reaches. Cells without a model (kit cells and macros)
    # pass every input to every output, which can only add to a cone.
    def fanout(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        outputs = connections.get("Y", [])
        width = len(outputs)
        if kind in BITWISE and len(connections[port]) == width:
            picked = [outputs[index]]
        elif kind == "$bwmux" or kind == "$mux" and port != "S":
            picked = [outputs[index]]
        elif kind in ("$pmux", "$bmux") and port != "S":
            picked = [outputs[index % width]]
        elif kind == "$demux" and port == "A":
            size = len(connections["A"])
            picked = outputs[index % size::size]
        else:
            picked = self.all_bits(name, "output")
        return [bit for bit in picked if is_bit(bit)]

    # The inverse of fanout, for one output bit.
    def fanin(self, name, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections.get("Y", []))
        select = [bit for bit in connections.get("S", []) if is_bit(bit)]
        if kind in BITWISE and all(len(connections[port]) == width for port in self.ports(name, "input")):
            picked = [connections[port][index] for port in self.ports(name, "input")]
        elif kind == "$mux":
            picked = [connections["A"][index], connections["B"][index]] + select
        elif kind == "$bwmux":
            picked = [connections["A"][index], connections["B"][index], connections["S"][index]]
        elif kind == "$pmux":
            picked = [connections["A"][index]] + connections["B"][index::width] + select
        elif kind == "$bmux":
            picked = connections["A"][index::width] + select
        elif kind == "$demux":
            size = len(connections["A"])
            picked = [connections["A"][index % size]] + select
        else:
            picked = self.all_bits(name, "input")
        return [bit for bit in picked if is_bit(bit)]

    def sources(self, start):
        """Input ports and flops that reach a bit through combinational cells."""
        ports = set()
        flops = set()
        seen = {start}
        queue = [start]
        while queue:
            bit = queue.pop()
            if bit in self.port_of_bit:
                ports.add(self.port_of_bit[bit])
            if bit not in self.driver:
                continue
            name, _, index = self.driver[bit]
            if self.sequential(name):
                flops.add(name)
                continue
            for earlier in self.fanin(name, index):
                if earlier not in seen:
                    seen.add(earlier)
                    queue.append(earlier)
        return ports, flops

    def spread(self, starts):
        """Every bit that the start bits reach through combinational cells, with the bit it was reached from."""
        parent = {bit: None for bit in starts}
        queue = collections.deque(starts)
        while queue:
            bit = queue.popleft()
            for name, port, index in self.readers.get(bit, []):
                if self.sequential(name):
                    continue
                for later in self.fanout(name, port, index):
                    if later not in parent:
                        parent[later] = bit
                        queue.append(later)
        return parent

    def path(self, parent, bit):
        """Named nets from a start bit to the given one, each with up to three of its names."""
        steps = []
        while bit is not None:
            names = self.bit_names.get(bit)
            if names and (not steps or steps[-1] != names):
                steps.append(names)
            bit = parent[bit]
        return [" = ".join(names[:3]) for names in reversed(steps)]


def scope_of(cell_name, scopes):
    plain = cell_name[len("$flatten"):] if cell_name.startswith("$flatten") else cell_name
    plain = plain.replace("\\", "")
    best = ""
    for scope in scopes:
        if len(scope) > len(best) and plain.startswith(scope + "."):
            best = scope
    return best, plain[len(best) + 1:] if best else plain


def flop_name(scope, local):
    local = local.split("$driver$")[-1]
    return "%s.%s" % (scope, local) if scope else local


def run_yosys(args, work, report):
    rtl = pathlib.Path(args.rtl)
    sources = sorted(rtl.glob("*.sv"), key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))
    if not sources:
        report.fail("no SystemVerilog files in %s" % rtl)
        report.finish()
    netlist_bench.require_files(report, args.libs)
    script = work / "reset_cones.ys"
    patterns = " ".join("%s %s$*" % (name, name) for name in (args.fifo_module, args.sync_module))
    script.write_text("\n".join([
        "read_liberty -lib %s" % " ".join(str(pathlib.Path(lib).resolve()) for lib in args.libs),
        "read_slang --keep-hierarchy --no-implicit-memories -I %s --top %s %s"
        % (rtl.resolve(), args.top, " ".join(str(path.resolve()) for path in sources)),
        "hierarchy -top %s" % args.top,
        "proc",
        "select %s" % patterns,
        "write_json -selected %s" % (work / "ports.json"),
        "select -clear",
        "flatten",
        "write_json %s" % (work / "flat.json"),
    ]) + "\n")
    for stale in ("ports.json", "flat.json"):
        (work / stale).unlink(missing_ok=True)
    log = work / "yosys.log"
    log.unlink(missing_ok=True)
    try:
        status = subprocess.call([args.yosys, "-q", "-l", str(log), "-s", str(script)], stdout=subprocess.DEVNULL,
                                 stderr=subprocess.DEVNULL)
    except OSError as error:
        report.fail("Yosys did not start: %s" % error)
        report.finish()
    if status != 0 or not (work / "flat.json").is_file():
        report.fail("Yosys ended with exit %d, see %s" % (status, log))
        for line in (log.read_text(errors="replace") if log.is_file() else "").splitlines():
            if "error" in line.lower():
                report.say("  " + line.strip())
        report.finish()
    ports = json.loads((work / "ports.json").read_text())["modules"]
    flat = json.loads((work / "flat.json").read_text())["modules"]
    if args.top not in flat:
        report.fail("Yosys wrote no module %s" % args.top)
        report.finish()
    return ports, flat[args.top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the kit cells and macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--fifo-module", default="async_fifo")
    parser.add_argument("--write-clock", default="wr_clk", help="write clock port of the FIFO module")
    parser.add_argument("--read-clock", default="rd_clk", help="read clock port of the FIFO module")
    parser.add_argument("--sync-module", default="reset_sync")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "mem_clk", "apb_clk"],
                        help="functional clock inputs of the top")
    parser.add_argument("--from-clock", default="mem_clk", help="clock input of the domain that writes")
    parser.add_argument("--to-clock", default="core_clk", help="clock input of the domain that reads")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = netlist_bench.Report("reset cones", work / "report.txt")
    report.say("rtl %s, top %s" % (args.rtl, args.top))
    ports, module = run_yosys(args, work, report)
    netlist = Netlist(module)
    clock_ports = set(args.clocks) | {args.from_clock, args.to_clock}
    for clock in sorted(clock_ports):
        if clock not in module["ports"]:
            report.fail("the top has no clock input %s" % clock)

    # INSTANCES BY MODULE NAME
    instances = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            instances[cell["attributes"]["module"].split("$")[0]].append((name, cell["attributes"]["module"]))
    scopes = [name for group in instances.values() for name, _ in group]

    def net_bits(scope, port):
        info = module["netnames"].get("%s.%s" % (scope, port))
        return [bit for bit in info["bits"] if is_bit(bit)] if info else []

    def domain(bits):
        found = set()
        for bit in bits:
            found |= netlist.sources(bit)[0]
        return sorted(found & clock_ports) or sorted(found)

    # RESET SYNCHRONIZER OUTPUTS
    sources = {}
    for scope, definition in sorted(instances[args.sync_module]):
        outputs = [port for port, info in ports.get(definition, {}).get("ports", {}).items()
                   if info["direction"] == "output"]
        for port in outputs:
            bits = net_bits(scope, port)
            if not bits:
                report.fail("no net for output %s of %s" % (port, scope))
                continue
            net = "%s.%s" % (scope, port)
            sources[net] = bits
            flops = sorted(set().union(*(netlist.sources(bit)[1] for bit in bits)))
            driven = ["%s (%s on %s)" % (flop_name(*scope_of(flop, scopes)), module["cells"][flop]["type"],
                                         "/".join(domain(module["cells"][flop]["connections"]["CLK"])))
                      for flop in flops]
            report.say("reset synchronizer output %s, from %s" % (net, ", ".join(driven) or "no flop"))
    if not instances[args.sync_module]:
        report.fail("no instance of module %s" % args.sync_module)
    elif not sources:
        report.fail("no output net of a %s instance" % args.sync_module)

    # FIFOS FROM ONE DOMAIN TO THE OTHER
    crossing = []
    for scope, _ in sorted(instances[args.fifo_module]):
        write_domain = domain(net_bits(scope, args.write_clock))
        read_domain = domain(net_bits(scope, args.read_clock))
        direction = "%s to %s" % ("/".join(write_domain) or "no clock", "/".join(read_domain) or "no clock")
        if write_domain == [args.from_clock] and read_domain == [args.to_clock]:
            crossing.append(scope)
            report.say("FIFO %s, %s, checked" % (scope, direction))
        else:
            report.say("FIFO %s, %s, not checked" % (scope, direction))
    if not instances[args.fifo_module]:
        report.fail("no instance of module %s" % args.fifo_module)
    elif not crossing:
        report.fail("no %s instance writes from %s and reads in %s" % (args.fifo_module, args.from_clock, args.to_clock))

    # WRITE SIDE FLOPS
    # Flops of the FIFO's own scope on the write clock. The pointer synchronizer is a scope of its own.
    write_flops = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        scope, local = scope_of(name, scopes)
        if scope not in crossing:
            continue
        if cell["type"].startswith("$mem"):
            report.fail("%s keeps data in the memory cell %s, which the check does not trace" % (scope, local))
        if cell["type"] not in SAMPLED_INPUTS:
            continue
        if domain(cell["connections"]["CLK"]) == [args.from_clock]:
            write_flops[scope].append((flop_name(scope, local), name))
    for scope in crossing:
        bits = sum(len(module["cells"][name]["connections"]["Q"]) for _, name in write_flops[scope])
        report.say("%s: %d write side flops in %d groups" % (scope, bits, len(write_flops[scope])))
        if not write_flops[scope]:
            report.fail("%s has no flop on its write clock" % scope)

    # CONES
    # The first flop of each FIFO that fails also gets the named nets of one path from the synchronizer.
    for net, bits in sorted(sources.items()):
        reached = netlist.spread(bits)
        for scope in crossing:
            traced = False
            for flop, name in sorted(write_flops[scope]):
                cell = module["cells"][name]
                hit = []
                for port in SAMPLED_INPUTS[cell["type"]]:
                    touched = [bit for bit in cell["connections"].get(port, []) if is_bit(bit) and bit in reached]
                    if touched:
                        hit.append("%s (%d of %d bits)" % (port, len(touched), len(cell["connections"][port])))
                        example = touched[0]
                if not hit:
                    continue
                report.fail("%s: %s of flop %s has %s in its fan-in" % (scope, " and ".join(hit), flop, net))
                if not traced:
                    report.say("  path: " + "\n    > ".join(netlist.path(reached, example)))
                    traced = True

    report.finish()


if __name__ == "__main__":
    main()
