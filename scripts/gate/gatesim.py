# ==========================================================================
# gatesim.py: netlist reader and Icarus runs for gate-level checks
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

GATE_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(os.path.dirname(GATE_DIR))
MACRO_MODEL = os.path.join(REPO_DIR, "tb", "models", "fakeregfile_128x64.sv")
KIT_CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
KIT_REGISTER_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
FLAVOURS = ["R", "L", "SL"]


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def run_check(main):
    # Every exception ends the check as a failure, never as a pass.
    try:
        sys.exit(main())
    except CheckFailure as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: check crashed: {type(error).__name__}: {error}")
        sys.exit(1)


def kit_cell_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    for name in KIT_CELL_FILES + [KIT_REGISTER_FILE]:
        if not os.path.isfile(os.path.join(path, name)):
            fail(f"ASAP7 cell model {name} not found under {path}")
    return path


def require_tools(*names):
    for name in names:
        if shutil.which(name) is None:
            fail(f"tool {name} not found on PATH")


def run(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}:\n  " +
             "\n  ".join(tail))
    return time.monotonic() - start


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE)

ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.DOTALL)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}       # bus name -> (msb, lsb)
        self.wires = set()
        self.instances = []    # (cell, name, {pin: [bit, ...]})
        self.assigns = []      # (lhs bit, rhs bit)

    def port_bits(self, direction):
        bits = []
        for name, (kind, msb, lsb) in self.ports.items():
            if kind != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = 1 if lsb >= msb else -1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return bits

    def cells(self):
        return {cell for cell, _, _ in self.instances}


class Reader:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), self.text)
        text = ATTRIBUTE.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.position = match.start()
                self.error(f"unexpected character {match.group(0)!r}")
            self.tokens.append((kind, match.group(0), match.start()))
        self.index = 0

    def error(self, message):
        if self.index < len(self.tokens):
            position = self.tokens[self.index][2]
        else:
            position = len(self.text)
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: cannot parse netlist: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, _ = self.peek()
        if kind is None:
            self.error("unexpected end of file")
        if expected is not None and value != expected:
            self.error(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def number(self):
        kind, value, _ = self.peek()
        if kind != "number" or "'" in value:
            self.error(f"expected an integer, found {value!r}")
        self.index += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names


def constant_bits(text):
    width_text, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * bits_per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in value]


def expression(reader, netlist):
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression(reader, netlist))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        if "'" not in value:
            reader.error(f"unsized constant {value!r} in a connection")
        return constant_bits(value)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        msb = reader.number()
        if reader.peek()[1] == ":":
            reader.take(":")
            lsb = reader.number()
            reader.take("]")
            step = 1 if lsb >= msb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{name}[{msb}]"]
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    reader = Reader(path)
    netlist = Netlist()
    reader.take("module")
    netlist.module = reader.identifier()
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take()
    reader.take(")")
    reader.take(";")

    while True:
        kind, value, _ = reader.peek()
        if value == "endmodule":
            reader.take()
            break
        if value in ("input", "output", "inout"):
            reader.take()
            msb, lsb = reader.range()
            for name in reader.names():
                netlist.ports[name] = (value, msb, lsb)
                if msb is not None:
                    netlist.widths[name] = (msb, lsb)
        elif value == "wire":
            reader.take()
            msb, lsb = reader.range()
            for name in reader.names():
                netlist.wires.add(name)
                if msb is not None:
                    netlist.widths[name] = (msb, lsb)
        elif value == "assign":
            reader.take()
            left = expression(reader, netlist)
            reader.take("=")
            right = expression(reader, netlist)
            reader.take(";")
            if len(left) != len(right):
                reader.error("assignment of unequal widths")
            netlist.assigns.extend(zip(left, right))
        elif kind in ("name", "escaped"):
            cell = reader.identifier()
            if reader.peek()[1] == "#":
                reader.error(f"parameterised instance of {cell} is not expected")
            name = reader.identifier()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                if reader.peek()[1] != ".":
                    reader.error(f"positional connection on {name}")
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else expression(reader, netlist)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            netlist.instances.append((cell, name, pins))
        else:
            reader.error(f"unexpected {value!r}")
    if reader.peek()[0] is not None:
        reader.error("text after endmodule (more than one module)")
    return netlist


INSTANCE_LINE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.MULTILINE)


def simulation_copy(path, netlist, out_dir):
    """Copy of the netlist with instances renamed where they clash with a net."""
    names = netlist.wires | set(netlist.ports)
    clashes = {name for _, name, _ in netlist.instances if name in names}
    if not clashes:
        return path, []
    renamed = []

    def rename(match):
        if match.group(2) not in clashes:
            return match.group(0)
        renamed.append(match.group(2))
        return f"{match.group(1)}{match.group(2)}_instance{match.group(3)}"

    with open(path) as handle:
        text = handle.read()
    text = INSTANCE_LINE.sub(rename, text)
    if sorted(renamed) != sorted(clashes):
        fail(f"could not rename every instance that shares a net name in {path}")
    copy = os.path.join(out_dir, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, sorted(clashes)


# --------------------------------------------------------------------------
# Cell library under the build folder
# --------------------------------------------------------------------------

MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                           re.MULTILINE | re.DOTALL)
PIN_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
ANSI_PIN = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def pin_directions(text):
    cells = {}
    for match in MODULE_HEADER.finditer(text):
        name, header, body = match.groups()
        pins = {}
        for direction, pin in ANSI_PIN.findall(header):
            pins[pin] = direction
        for direction, names in PIN_DECLARATION.findall(body):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        cells[name] = pins
    return cells


def build_library(netlist, out_dir):
    kit = kit_cell_dir()
    os.makedirs(out_dir, exist_ok=True)
    sources = [os.path.join(GATE_DIR, "rsj_cell_models.v")]
    texts = []

    # Renamed copies per threshold flavour
    kit_texts = []
    for name in KIT_CELL_FILES:
        with open(os.path.join(kit, name)) as handle:
            kit_texts.append(handle.read())
    with open(os.path.join(GATE_DIR, "rsj_cell_map.v")) as handle:
        kit_texts.append(handle.read())
    for flavour in FLAVOURS:
        text = "\n".join(kit_texts)
        if flavour != "R":
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path = os.path.join(out_dir, f"asap7_cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/gate/gatesim.py from the ASAP7 RVT models, "
                         f"{flavour} names\n")
            handle.write(text)
        sources.append(path)
        texts.append(text)

    with open(MACRO_MODEL) as handle:
        texts.append(handle.read())
    directions = pin_directions("\n".join(texts))

    # Physical-only cells get empty stubs, anything else unmodelled fails.
    connected = {}
    for cell, _, pins in netlist.instances:
        connected[cell] = connected.get(cell, False) or bool(pins)
    stubs = []
    for cell in sorted(connected):
        if cell in directions:
            continue
        if connected[cell]:
            fail(f"no simulation model for cell {cell}")
        stubs.append(cell)
    stub_path = os.path.join(out_dir, "physical_stubs.v")
    with open(stub_path, "w") as handle:
        handle.write("// Generated by scripts/gate/gatesim.py: cells without pins\n")
        for cell in stubs:
            handle.write(f"module {cell};\nendmodule\n")
            directions[cell] = {}
    sources.append(stub_path)
    if os.path.isfile(MACRO_MODEL):
        sources.append(MACRO_MODEL)
    return sources, directions, stubs


def check_cell_models(out_dir, timeout=120):
    kit = kit_cell_dir()
    os.makedirs(out_dir, exist_ok=True)
    binary = os.path.join(out_dir, "cell_tb.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "cell_tb",
         os.path.join(kit, KIT_REGISTER_FILE), os.path.join(GATE_DIR, "rsj_cell_models.v"),
         os.path.join(GATE_DIR, "cell_tb.v")], os.path.join(out_dir, "cell_tb_compile.log"), timeout)
    log_path = os.path.join(out_dir, "cell_tb.log")
    run(["vvp", "-n", binary], log_path, timeout)
    with open(log_path) as handle:
        text = handle.read()
    match = re.search(r"^cell_tb: (\d+) compared, (\d+) mismatches$", text, re.MULTILINE)
    if match is None:
        fail(f"cell model check printed no summary, see {log_path}")
    compared, mismatches = int(match.group(1)), int(match.group(2))
    if compared == 0 or mismatches:
        fail(f"own cell models differ from the kit models in {mismatches} of {compared} "
             f"comparisons, see {log_path}")
    return compared


def begin(title, default_out, default_timeout):
    """Common start of a gate-level check: arguments, output folder, the cell
    model comparison and the parsed netlist."""
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default=default_out)
    parser.add_argument("--timeout", type=int, default=default_timeout)
    arguments = parser.parse_args()

    started = time.monotonic()
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    out_dir = os.path.join(arguments.out, stem)
    os.makedirs(out_dir, exist_ok=True)
    report = [f"{title} {arguments.netlist}", ""]

    require_tools("iverilog", "vvp")
    compared = check_cell_models(os.path.join(out_dir, "cells"))
    report.append(f"Own SDFH, DFFHQN and ICG models match the kit RVT models in "
                  f"{compared} comparisons.")
    return arguments, started, out_dir, report, read_netlist(arguments.netlist)
