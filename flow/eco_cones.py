#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

BLOCK = 1024
BLOCKS = 8
VECTORS = BLOCK * BLOCKS
MASK = (1 << VECTORS) - 1


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text, or None for a state or box output
        self.kind = "logic"        # logic, register, gate (clock gate), box

    def is_buffer(self):
        return self.kind == "logic" and len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]

    def is_inverter(self):
        return self.kind == "logic" and len(self.inputs) == 1 and \
            list(self.outputs.values()) == ["!" + self.inputs[0]]


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        body_end = matching_brace(text, match.end() - 1)
        body = text[match.end():body_end]
        cell = Cell(match.group(1))
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            cell.kind = "gate"
        elif re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body):
            cell.kind = "register"
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pin_end = matching_brace(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            if not direction or direction.group(1) == "internal":
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(2))
            else:
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell.outputs[pin.group(2)] = function.group(1).strip() if function else None
        if cell.kind == "logic" and (not cell.outputs or None in cell.outputs.values()):
            cell.kind = "box"
        cells.setdefault(cell.name, cell)


def function_code(function):
    code = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if code.strip() in ("0", "1"):
        return "0" if code.strip() == "0" else "MASK"
    return code


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}            # name -> (cell name, {pin bit: net})
        self.inputs = []
        self.outputs = []
        self.cells = cells
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def name_at(index):
            token = tokens[index]
            return token[1:] if token.startswith("\\") else token

        def net_at(index):
            name = name_at(index)
            if re.match(r"\d+'", name):
                value = name.split("'")[1][1:]
                return ("1'b" + value[-1]), index + 1
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                return "%s[%s]" % (name, tokens[index + 2]), index + 4
            return name, index + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                width = None
                position += 1
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_at(position)
                    bits = [name] if width is None else \
                        ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
                    elif token == "inout":
                        raise ValueError("inout port %s" % name)
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                left, position = net_at(position + 1)
                right, position = net_at(position + 1)
                self.insts["assign:" + left] = ("assign", {"A": right, "Y": left})
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                cell = token
                inst = name_at(position + 1)
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    if tokens[position] == "{":
                        nets = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = net_at(position)
                            nets.append(net)
                        position += 1
                        for offset, net in enumerate(nets):
                            pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
                    else:
                        net, position = net_at(position)
                        pins[pin] = net
                    position += 1
                position += 2
                # Fill, decap and tap cells have no signal pin and no timing view.
                if cell not in self.cells:
                    if pins:
                        raise ValueError("%s: no library cell %s for %s" % (path, cell, inst))
                    continue
                self.insts[inst] = (cell, pins)

    def pin_direction(self, cell_name, pin):
        cell = self.cells[cell_name]
        base = pin.split("[")[0]
        if base in cell.outputs:
            return "output"
        if base in cell.inputs:
            return "input"
        return "other"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if cell == "assign":
                    direction = "output" if pin == "Y" else "input"
                else:
                    direction = self.pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))


def register_base(name):
    return name.split("$")[0]


# CANONICAL CONE KEYS
# A net's key names its function as built from gates, read through buffers, inverter pairs, drive strength
# and Vt, so that the routed netlist and both synthesized ones can be compared net by net. Keys are
# numbers of one table shared by every netlist.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
KEY_TABLE = {}
KEY_ENTRIES = []


def intern(entry):
    if entry not in KEY_TABLE:
        KEY_TABLE[entry] = len(KEY_ENTRIES)
        KEY_ENTRIES.append(entry)
    return KEY_TABLE[entry]


def leaf_name(key):
    entry = KEY_ENTRIES[key]
    return entry[1] if entry[0] == "leaf" else None


def cell_function_name(cell_name):
    return re.sub(r"x\d+(p\d+)?$", "", cell_name.split("_ASAP7")[0])


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.keys = {}
        self.input_set = set(netlist.inputs)

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return "const:" + net[-1]
        if net not in netlist.driver:
            if net in self.input_set:
                return "port:" + net
            return "undriven:" + net
        inst, pin = netlist.driver[net]
        cell_name = netlist.insts[inst][0]
        if cell_name == "assign":
            return None
        cell = self.cells[cell_name]
        if cell.kind == "register":
            return "register:%s:%s" % (register_base(inst), pin)
        if cell.kind in ("box", "gate"):
            return "box:%s:%s" % (inst, pin)
        if not cell.inputs:
            return "const:" + ("1" if cell.outputs[pin] == "1" else "0")
        return None

    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        leaf = self.leaf(net)
        if leaf is not None:
            self.keys[net] = intern(("leaf", leaf))
            return self.keys[net]
        inst, pin = self.netlist.driver[net]
        cell_name, pins = self.netlist.insts[inst]
        if cell_name == "assign":
            result = self.key(pins["A"])
        else:
            cell = self.cells[cell_name]
            if cell.is_buffer():
                result = self.key(pins[cell.inputs[0]])
            elif cell.is_inverter():
                inner = self.key(pins[cell.inputs[0]])
                entry = KEY_ENTRIES[inner]
                result = entry[2][0] if entry[0] == "INV" else intern(("INV", "Y", (inner,)))
            else:
                function = cell_function_name(cell_name)
                inputs = [self.key(pins[name]) for name in cell.inputs]
                if SYMMETRIC.match(function):
                    inputs.sort()
                result = intern((function, pin, tuple(inputs)))
        self.keys[net] = result
        return result


# SIMULATION
# Every leaf gets the same random word in each netlist, and a net's word is then its function on every
# vector. In each block of vectors a leaf is 1 with a probability of its own, from 1/32 to 31/32, so that
# conditions on many leaves at once (a counter at zero, an empty queue) are met too.
def biased_word():
    word = 0
    for block in range(BLOCKS):
        level = random.choice([0, 0, 1, -1, 2, -2, 4, -4])
        bits = random.getrandbits(BLOCK)
        for _ in range(abs(level)):
            if level > 0:
                bits &= random.getrandbits(BLOCK)
            else:
                bits |= random.getrandbits(BLOCK)
        word |= bits << (block * BLOCK)
    return word


class Simulator:
    def __init__(self, netlist, seed_words):
        self.netlist = netlist
        self.cones = netlist.cones
        self.words = {}
        self.seed_words = seed_words
        self.compiled = {}

    def leaf_word(self, leaf):
        if leaf == "const:0":
            return 0
        if leaf == "const:1":
            return MASK
        if leaf not in self.seed_words:
            self.seed_words[leaf] = biased_word()
        return self.seed_words[leaf]

    def function(self, cell, pin):
        entry = (cell.name, pin)
        if entry not in self.compiled:
            code = function_code(cell.outputs[pin])
            self.compiled[entry] = eval("lambda %s: (%s) & MASK" % (", ".join(cell.inputs) or "_=0", code),
                                        {"MASK": MASK})
        return self.compiled[entry]

    def word(self, net):
        if net in self.words:
            return self.words[net]
        leaf = self.cones.leaf(net)
        if leaf is not None:
            value = self.leaf_word(leaf)
        else:
            inst, pin = self.netlist.driver[net]
            cell_name, pins = self.netlist.insts[inst]
            if cell_name == "assign":
                value = self.word(pins["A"])
            else:
                cell = self.netlist.cells[cell_name]
                value = self.function(cell, pin)(*[self.word(pins[name]) for name in cell.inputs])
        self.words[net] = value
        return value


# PROOF OF A MATCH
# A match by random words is taken only once a SAT solver finds no input on which the two nets differ.
# Random words alone once took a net that differed in a rare case.
FUNCTION_TOKEN = re.compile(r"\s*([()!*+^]|\w+)")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = either()
            take()
            return inner
        return ("const", token == "1") if token in ("0", "1") else ("pin", token)

    def both():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", [result, term])
        return result

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return either()


class Miter:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "not":
            return -self.encode(tree[1], pins)
        if kind == "const":
            literal = self.variable()
            self.clauses.append([literal if tree[1] else -literal])
            return literal
        inputs = [self.encode(term, pins) for term in tree[1]]
        output = self.variable()
        if kind == "and":
            self.clauses += [[-output, literal] for literal in inputs] + [[output] + [-literal for literal in inputs]]
        elif kind == "or":
            self.clauses += [[output, -literal] for literal in inputs] + [[-output] + inputs]
        else:
            a, b = inputs
            self.clauses += [[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]]
        return output

    def net(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        leaf = netlist.cones.leaf(net)
        if leaf is not None:
            if leaf not in self.leaves:
                self.leaves[leaf] = self.variable()
                if leaf.startswith("const:"):
                    self.clauses.append([self.leaves[leaf] if leaf == "const:1" else -self.leaves[leaf]])
            literal = self.leaves[leaf]
        else:
            inst, pin = netlist.driver[net]
            cell_name, pins = netlist.insts[inst]
            if cell_name == "assign":
                literal = self.net(netlist, pins["A"], memo)
            else:
                cell = netlist.cells[cell_name]
                if (cell_name, pin) not in PARSED:
                    PARSED[(cell_name, pin)] = parse_function(cell.outputs[pin])
                literal = self.encode(PARSED[(cell_name, pin)],
                                      {name: self.net(netlist, pins[name], memo) for name in cell.inputs})
        memo[net] = literal
        return literal


PARSED = {}


def proved_equal(first, first_net, second, second_net, work):
    miter = Miter()
    a = miter.net(first, first_net, {})
    b = miter.net(second, second_net, {})
    miter.clauses += [[a, b], [-a, -b]]
    path = os.path.join(work, "miter.cnf")
    with open(path, "w") as handle:
        handle.write("p cnf %d %d\n" % (miter.count, len(miter.clauses)))
        handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in miter.clauses))
    result = subprocess.run(["z3", "-dimacs", "-T:20", path], capture_output=True, text=True)
    return result.stdout.startswith("s UNSATISFIABLE")


def support(netlist, cones, net, memo):
    if net in memo:
        return memo[net]
    leaf = cones.leaf(net)
    if leaf is not None:
        result = frozenset() if leaf.startswith("const:") else frozenset([leaf])
    else:
        inst, pin = netlist.driver[net]
        cell_name, pins = netlist.insts[inst]
        inputs = ["A"] if cell_name == "assign" else netlist.cells[cell_name].inputs
        result = frozenset().union(*[support(netlist, cones, pins[name], memo) for name in inputs])
    memo[net] = result
    return result


# ENDPOINTS
# Register data pins by register name, box and clock gate inputs by instance and pin, and output ports.
def endpoints(netlist, scan_pins=("SI", "SE")):
    found = {}
    for inst, (cell_name, pins) in netlist.insts.items():
        if cell_name == "assign":
            continue
        cell = netlist.cells[cell_name]
        if cell.kind == "register":
            for pin in cell.inputs:
                if pin in ("CLK", "CLKN") or pin in scan_pins or pin not in pins:
                    continue
                found["register:%s:%s" % (register_base(inst), pin)] = (inst, pin, pins[pin])
        elif cell.kind in ("box", "gate"):
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.inputs and not base.endswith("clk") and base != "CLK":
                    found["box:%s:%s" % (inst, pin)] = (inst, pin, net)
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        found["port:" + port] = (None, port, port)
    return found


def main():
    parser = argparse.ArgumentParser(description="Finds the endpoints whose fan-in the patch changes and the "
                                                 "gates that the routed netlist lacks for the new fan-in.")
    parser.add_argument("--released", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the routed netlist of release 1.0")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--differences", required=True,
                        help="endpoints at which the equivalence checker finds the two netlists different")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cells = {}
    for lib in args.libs:
        read_liberty(lib, cells)
    released = Netlist(args.released, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    print("cones: %d, %d and %d instances read" % (len(released.insts), len(patched.insts), len(layout.insts)))

    seed_words = {}
    for netlist in (released, patched, layout):
        netlist.cones = Cones(netlist)
        netlist.simulator = Simulator(netlist, seed_words)

    # CHANGED ENDPOINTS
    # A key that matches proves the fan-in equal, and a random word that differs proves it changed. The rest
    # is restructured logic: the equivalence checker's list of differences decides it, and must hold every
    # change that the words proved.
    differences = set(line.strip() for line in open(args.differences) if line.strip())
    old_points = endpoints(released)
    new_points = endpoints(patched)
    rows = []
    changed = []
    for point in sorted(set(old_points) | set(new_points)):
        if point not in new_points:
            rows.append((point, "removed", ""))
            continue
        if point not in old_points:
            rows.append((point, "added", ""))
            changed.append(point)
            continue
        old_net = old_points[point][2]
        new_net = new_points[point][2]
        if released.cones.key(old_net) == patched.cones.key(new_net):
            if point in differences:
                sys.exit("cones: the checker finds a difference at %s, whose cone is unchanged" % point)
            continue
        if released.simulator.word(old_net) != patched.simulator.word(new_net):
            if point not in differences:
                sys.exit("cones: the checker misses the difference at %s" % point)
            rows.append((point, "changed", "simulation and checker"))
            changed.append(point)
        elif point in differences:
            rows.append((point, "changed", "checker"))
            changed.append(point)
        else:
            rows.append((point, "restructured", "checker"))
    unknown = differences - set(new_points)
    if unknown:
        sys.exit("cones: the checker's differences %s are no endpoints" % ", ".join(sorted(unknown)))
    with open(os.path.join(args.out, "endpoints.tsv"), "w") as handle:
        handle.write("endpoint\tstate\tfound_by\n")
        for row in rows:
            handle.write("%s\t%s\t%s\n" % row)
    states = defaultdict(int)
    for _, state, _ in rows:
        states[state] += 1
    print("cones: %d endpoints compared, %d with the same cone, %s" % (
        len(set(old_points) | set(new_points)), len(set(old_points) | set(new_points)) - len(rows),
        ", ".join("%d %s" % (count, state) for state, count in sorted(states.items()))))
    for point, state, found_by in rows:
        if state in ("changed", "added", "removed"):
            print("cones: %s %s (%s)" % (state, point, found_by or "names"))
    # A register that the patch drops stays in the layout with its old fan-in, since it is on a scan chain.
    # Only new registers can be added: an SRAM or a port cannot.
    for point, state, _ in rows:
        if state == "added" and not point.startswith("register:"):
            sys.exit("cones: the patch adds %s, which this stage cannot build" % point)

    # NETS OF THE ROUTED NETLIST
    # A net of the patched cone is taken from the routed netlist where its key matches, or else where its
    # support and its random word match and the word is neither rare nor common. The equivalence check of
    # the result proves every such match.
    layout_points = endpoints(layout)
    layout_ports = set(layout.inputs) | set(layout.outputs)
    by_key = {}
    by_word = defaultdict(list)
    depth = {}

    def buffer_depth(net):
        if net in depth:
            return depth[net]
        depth[net] = 0
        if net in layout.driver:
            inst, pin = layout.driver[net]
            cell_name, pins = layout.insts[inst]
            if cell_name != "assign" and (cells[cell_name].is_buffer() or cells[cell_name].is_inverter()):
                depth[net] = buffer_depth(pins[cells[cell_name].inputs[0]]) + 1
        return depth[net]

    def preferred(net):
        return (net in layout_ports, buffer_depth(net), net)

    for net in list(layout.driver) + list(layout.inputs):
        if net in layout.driver:
            inst, pin = layout.driver[net]
            cell_name = layout.insts[inst][0]
            if cell_name != "assign" and cells[cell_name].kind in ("register", "box", "gate") \
                    and layout.cones.leaf(net) is None:
                continue
        key = layout.cones.key(net)
        if key not in by_key or preferred(net) < preferred(by_key[key]):
            by_key[key] = net
    layout_support = {}
    patched_support = {}
    for net in list(layout.driver):
        if layout.cones.leaf(net) is not None:
            continue
        word = layout.simulator.word(net)
        ones = bin(word).count("1")
        if VECTORS // 64 < ones < VECTORS - VECTORS // 64:
            by_word[word].append(net)

    # NEW REGISTERS
    # A new register is clocked, scan-enabled and stitched like the released register beside it in the
    # patched netlist: one that shares its clock net and the longest start of its name. The stage takes the
    # first of those references that has a next stage on its chain.
    new_registers = {}
    layout_registers = {}
    for inst, (cell_name, pins) in layout.insts.items():
        if cell_name != "assign" and cells[cell_name].kind == "register":
            layout_registers[register_base(inst)] = inst
    for point in changed:
        if point in old_points:
            continue
        inst, _, _ = new_points[point]
        cell_name, pins = patched.insts[inst]
        clock = pins.get("CLK")
        references = []
        for other, (other_cell, other_pins) in patched.insts.items():
            if other == inst or other_cell == "assign" or cells[other_cell].kind != "register":
                continue
            if other_pins.get("CLK") == clock and register_base(other) in layout_registers:
                shared = len(os.path.commonprefix([other, inst]))
                references.append((-shared, other))
        if not references:
            sys.exit("cones: no released register shares the clock of the new register %s" % inst)
        new_registers[register_base(inst)] = {
            "name": inst, "cell": cell_name,
            "references": [layout_registers[register_base(other)] for _, other in sorted(references)[:8]],
            "outputs": {pin: ("new", "%s_%s" % (args.prefix, re.sub(r"\W", "_", register_base(inst)) + "_" + pin))
                        for pin in cells[cell_name].outputs if pin in pins}}

    # PATCHED CONES
    new_cells = {}
    new_nets = {}
    net_source = {}
    reused = {"key": 0, "word": 0}
    refused = {"word": 0}

    def realize(net):
        if net in net_source:
            return net_source[net]
        key = patched.cones.key(net)
        if key in by_key:
            net_source[net] = ("old", by_key[key])
            reused["key"] += 1
            return net_source[net]
        leaf = leaf_name(key)
        if leaf is not None and leaf.startswith("register:"):
            base, pin = leaf[len("register:"):].rsplit(":", 1)
            if base in new_registers and pin in new_registers[base]["outputs"]:
                net_source[net] = new_registers[base]["outputs"][pin]
                return net_source[net]
        if leaf is not None:
            raise SystemExit("cones: leaf %s of the patched netlist is not in the routed netlist" % leaf)
        word = patched.simulator.word(net)
        candidates = by_word.get(word, [])
        if candidates:
            wanted = support(patched, patched.cones, net, patched_support)
            fitting = [candidate for candidate in candidates
                       if support(layout, layout.cones, candidate, layout_support) == wanted]
            for candidate in sorted(fitting, key=preferred):
                if proved_equal(patched, net, layout, candidate, args.out):
                    net_source[net] = ("old", candidate)
                    reused["word"] += 1
                    return net_source[net]
                refused["word"] += 1
        inst, pin = patched.driver[net]
        cell_name, pins = patched.insts[inst]
        if cell_name == "assign":
            net_source[net] = realize(pins["A"])
            return net_source[net]
        if inst not in new_cells:
            name = "%s_cell_%d" % (args.prefix, len(new_cells) + 1)
            new_cells[inst] = {"name": name, "cell": cell_name, "pins": {}}
            for input_pin in cells[cell_name].inputs:
                new_cells[inst]["pins"][input_pin] = realize(pins[input_pin])
        entry = new_cells[inst]
        if pin not in entry["pins"]:
            new_name = "%s_net_%d" % (args.prefix, len(new_nets) + 1)
            new_nets[new_name] = net
            entry["pins"][pin] = ("new", new_name)
        net_source[net] = entry["pins"][pin]
        return net_source[net]

    connections = []
    for point in changed:
        inst, pin, net = new_points[point]
        source = realize(net)
        if point not in old_points:
            new_registers[register_base(inst)]["D"] = source
            continue
        if point.startswith("port:"):
            connections.append(("port", point[5:], "", source))
            continue
        if point not in layout_points:
            raise SystemExit("cones: endpoint %s is not in the routed netlist" % point)
        layout_inst, layout_pin, _ = layout_points[point]
        connections.append(("pin", layout_inst, layout_pin, source))

    # RELEASED CONES
    # Gates of the routed netlist whose every load lies in the fan-in of the changed endpoints: the most that
    # the patch can leave without a load.
    fan_in = set()
    pending = [layout_points[point][2] for point in changed if point in layout_points]
    ending = set((layout_points[point][0], layout_points[point][1]) for point in changed if point in layout_points)
    while pending:
        net = pending.pop()
        if net not in layout.driver or layout.cones.leaf(net) is not None:
            continue
        inst = layout.driver[net][0]
        if inst in fan_in or layout.insts[inst][0] == "assign":
            continue
        fan_in.add(inst)
        cell_name, pins = layout.insts[inst]
        pending.extend(pins[name] for name in cells[cell_name].inputs)
    exclusive = set(fan_in)
    while True:
        shared = set()
        for inst in exclusive:
            cell_name, pins = layout.insts[inst]
            for pin, net in pins.items():
                if pin in cells[cell_name].outputs and (net in layout_ports or any(
                        load not in exclusive and (load, load_pin) not in ending
                        for load, load_pin in layout.loads[net])):
                    shared.add(inst)
        if not shared:
            break
        exclusive -= shared
    print("cones: %d gates of the layout feed the changed endpoints, %d of them nothing else" %
          (len(fan_in), len(exclusive)))

    # PLAN
    # One line a new cell with its pin connections, then each new register with the released registers
    # that its chain place may follow, then one line an endpoint to reconnect. A net is old:NAME (in the
    # routed database) or new:NAME.
    with open(os.path.join(args.out, "plan.tsv"), "w") as handle:
        handle.write("kind\tname\tcell_or_pin\tconnections\n")
        for inst, entry in new_cells.items():
            pins = " ".join("%s=%s:%s" % (pin, kind, net) for pin, (kind, net) in entry["pins"].items())
            handle.write("cell\t%s\t%s\t%s\n" % (entry["name"], entry["cell"], pins))
        for entry in new_registers.values():
            pins = {"D": entry["D"]}
            pins.update(entry["outputs"])
            handle.write("register\t%s\t%s\t%s\n" % (entry["name"], entry["cell"], " ".join(
                "%s=%s:%s" % (pin, kind, net) for pin, (kind, net) in pins.items())))
            handle.write("chain\t%s\t\t%s\n" % (entry["name"], " ".join(entry["references"])))
        for kind, name, pin, (source_kind, net) in connections:
            handle.write("%s\t%s\t%s\t%s:%s\n" % (kind, name, pin, source_kind, net))
    print("cones: %d endpoints changed, %d new registers, %d new cells, %d new nets, %d nets of the layout "
          "reused (%d by key, %d by word and proof), %d matches by word refused" % (
              len(changed), len(new_registers), len(new_cells), len(new_nets), reused["key"] + reused["word"],
              reused["key"], reused["word"], refused["word"]))

    # The signal pins behind the bounds of the ECO's goals: each pin of an added, removed or resized cell joins
    # at most one net that the ECO routes again, and setup repair resizes gates of the fan-in or new cells. A
    # new register also has its clock and its scan input and enable.
    new_pins = sum(len(entry["pins"]) for entry in new_cells.values())
    new_pins += sum(4 + len(entry["outputs"]) for entry in new_registers.values())
    removed_pins = sum(len(layout.insts[inst][1]) for inst in exclusive)
    widest = max([len(layout.insts[inst][1]) for inst in fan_in] + [len(entry["pins"]) for entry in new_cells.values()])
    print("cones: signal pins: %d on the new cells and registers, %d on the gates that feed nothing else, "
          "at most %d on a gate of the fan-in or a new cell" % (new_pins, removed_pins, widest))


if __name__ == "__main__":
    main()
