"""Shared steps of the netlist testbenches: inputs, the file list, the simulator run and the report."""
import pathlib
import re
import subprocess
import sys
import time

# One instance of the netlist: master, name, and the text of its pin connections.
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = pathlib.Path(path)
        self.lines = []
        self.failures = []

    def say(self, text):
        print(text)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.say("FAIL: " + text)

    def finish(self):
        verdict = "%s: FAIL, %d problems" % (self.name, len(self.failures)) if self.failures \
            else "%s: PASS" % self.name
        self.say(verdict)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failures else 0)


def require_files(report, paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    for path in missing:
        report.fail("missing file %s" % path)
    if missing:
        report.finish()


def plain_name(name):
    """An instance name as the database writes it (regs\\[8\\]) or as Verilog escapes it (\\regs[8])."""
    return name.replace("\\", "").strip()


def netlist_instances(path):
    instances = {}
    for master, name, pins in INSTANCE.findall(pathlib.Path(path).read_text()):
        if master not in KEYWORDS:
            instances[plain_name(name)] = (master, pins)
    return instances


PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?([\w, ]+);", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)^endmodule", re.MULTILINE | re.DOTALL)


def model_outputs(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        for name, body in MODULE.findall(pathlib.Path(path).read_text(errors="replace")):
            outputs[name] = {pin.strip() for group in PORT.findall(body) for pin in group.split(",")}
    return outputs


def pin_nets(pins):
    return {pin: plain_name(net) for pin, net in PIN.findall(pins) if net}


def write_file_list(path, sources, include_dirs):
    lines = ["+incdir+%s" % pathlib.Path(folder).resolve() for folder in include_dirs]
    lines += [str(pathlib.Path(source).resolve()) for source in sources]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def simulate(report, simulator, top, file_list, log, plusargs):
    command = simulator.split() + [top, str(file_list), str(log)] + plusargs
    start = time.time()
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        report.fail("the simulator did not start: %s" % error)
        report.finish()
    report.say("simulation: exit %d after %.1f s, log %s" % (status, time.time() - start, log))
    text = pathlib.Path(log).read_text(errors="replace") if pathlib.Path(log).is_file() else ""
    return status, text
