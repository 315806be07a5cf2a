#!/usr/bin/env python3
# ==========================================================================
# power_units.py: power of the final netlist by unit and class
# ==========================================================================
"""Sums per-instance power files by design unit and by cell class.

Run as: scripts/power_units.py NETLIST LABEL=INSTANCES_TSV[=MODE] ...
        [--more-than LABEL_A LABEL_B]
Exits with 1 if any input cannot be read in full or a comparison fails.
"""

import argparse
import collections
import csv
import glob
import gzip
import math
import os
import re
import sys

MACRO = "fakeregfile_128x64"
MACRO_ADD = 2.0              # mW a macro in the spec and liberty+add modes
MODES = ("liberty", "liberty+add", "spec")
UNMATCHED_LIMIT = 1e-6       # W, largest row with no netlist instance
CLASSES = ("clock", "flop", "macro", "logic", "fill", "other")
CLOCK_TREE = "clock tree"
SOURCE_LIMIT = 200           # cells visited when tracing a cone backwards

UNIT = re.compile(r"^((?:gen_\w+\[\d+\]\.)?u_\w+)\.")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_\w*buf|clk_h)")
STATEMENT = re.compile(
    r"\s*(?:(?P<declaration>(?:wire|input|output|inout)\b[^;]*;)"
    r"|(?P<assign>assign\b[^;]*;)"
    r"|(?P<end>endmodule\b)"
    r"|(?P<cell>\w+)\s+(?P<name>\\\S+|\S+)\s*\((?P<connections>.*?)\);)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(?:(\\\S+\s|[^()\s]+)|(\{[^{}]*\}))?\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
OUTPUT = re.compile(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
BLANK = re.compile(r"\s*\Z")
SPACE = re.compile(r"\s*")


class Unusable(Exception):
    pass


def fail(message):
    raise Unusable(message)


# --------------------------------------------------------------------------
# Liberty pins and sequential cells
# --------------------------------------------------------------------------

def read_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not paths:
        fail(f"no typical-corner Liberty in {folder}")
    paths.append(os.path.join(folder, f"{MACRO}.lib"))

    outputs, sequential = {}, set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            found = re.match(r"\s*\"?(\w+)\"?\s*\)", body)
            if not found:
                fail(f"unparsed cell header in {path}: {body[:60]!r}")
            pins = set()
            for group in ("pin", "bus"):
                for pin in re.finditer(rf"\n\s*{group}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{[^{{}}]*?direction\s*:\s*(\w+)", body):
                    if pin[2] == "output":
                        pins.add(pin[1])
            outputs[found[1]] = pins
            if re.search(r"\bff\s*\(|\blatch\s*\(|statetable|clock_gating_integrated_cell", body):
                sequential.add(found[1])
    return outputs, sequential


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} must hold exactly one flat module")
    start = text.index(");", text.index("module ")) + 2

    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    output_ports = set()
    aliases = {}
    position = start
    while not BLANK.match(text, position):
        statement = STATEMENT.match(text, position)
        if not statement:
            position = SPACE.match(text, position).end()
            words = text[position:position + 200].splitlines()[0]
            fail(f"unparsed netlist line {line_of(text, position)}: {words[:80]!r}")
        position = statement.end()
        words = statement.group(0).strip()

        if statement["end"]:
            if not BLANK.match(text, position):
                fail(f"text after endmodule at line {line_of(text, position)} of {path}")
            break

        if statement["declaration"]:
            if words.startswith("output"):
                port = OUTPUT.fullmatch(words)
                if not port:
                    fail(f"unparsed output declaration at line {line_of(text, statement.start())}: {words[:80]!r}")
                if port[1]:
                    low, high = sorted((int(port[1]), int(port[2])))
                    output_ports.update(f"{port[3]}[{bit}]" for bit in range(low, high + 1))
                else:
                    output_ports.add(port[3])
            continue

        if statement["assign"]:
            pair = ASSIGN.fullmatch(words)
            if not pair:
                fail(f"unparsed assign at line {line_of(text, statement.start())}: {words[:80]!r}")
            aliases[pair[1].strip().lstrip("\\")] = pair[2].strip().lstrip("\\")
            continue

        cell, name = statement["cell"], statement["name"].lstrip("\\")
        connections = statement["connections"]
        if cell not in outputs:
            fail(f"cell {cell} of {name} (line {line_of(text, statement.start())}) is in no Liberty")
        if re.sub(r"[,\s]", "", CONNECTION.sub("", connections)):
            fail(f"unparsed connection of {name} at line {line_of(text, statement.start())}")

        # Bus connections (the macro's address and data) are kept out of the
        # cones, as the attribution has always done.
        pins = {}
        for connection in CONNECTION.finditer(connections):
            if connection[2] is not None:
                pins[connection[1]] = connection[2].strip().lstrip("\\")
        if name in instances:
            fail(f"instance {name} appears twice in {path}")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs[cell] or re.sub(r"\[\d+\]$", "", pin) in outputs[cell]:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    for alias, net in aliases.items():
        loads[net].extend(loads.get(alias, []))
        if alias in output_ports:
            output_ports.add(net)
    if not instances:
        fail(f"no instances in {path}")
    return instances, drivers, loads, output_ports, aliases


# --------------------------------------------------------------------------
# Attribution
# --------------------------------------------------------------------------

def named_unit(name):
    found = UNIT.match(name)
    return found[1] if found else None


def attribute(netlist_path):
    outputs, sequential = read_liberty()
    instances, drivers, loads, output_ports, aliases = read_netlist(netlist_path, outputs)

    # named cells
    unit, kind = {}, {}
    for name, (cell, pins) in instances.items():
        if cell == MACRO:
            if not named_unit(name):
                fail(f"macro {name} is in no unit")
            unit[name], kind[name] = named_unit(name), "macro"
        elif cell.startswith("ICG"):
            unit[name], kind[name] = named_unit(name) or CLOCK_TREE, "clock"
        elif CLOCK_NAMES.match(name):
            unit[name], kind[name] = CLOCK_TREE, "clock"
        elif cell in sequential:
            unit[name], kind[name] = named_unit(name) or "top", "flop"
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            unit[name], kind[name] = "fill", "fill"
        elif named_unit(name):
            unit[name], kind[name] = named_unit(name), "logic"

    # forward cones
    cones = {}

    def sinks(name):
        if name in cones:
            return cones[name]
        cones[name] = collections.Counter()
        cell, pins = instances[name]
        total = collections.Counter()
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                continue
            if net in output_ports:
                total["ports"] += 1
            for load, _ in loads.get(net, []):
                if load in unit and kind[load] != "fill":
                    total[unit[load]] += 1
                elif load in instances:
                    total.update(sinks(load))
        count = sum(total.values())
        cones[name] = collections.Counter({key: value / count for key, value in total.items()}) if count else collections.Counter()
        return cones[name]

    # backward cones, for cells that reach only ports
    def sources(name, seen):
        cell, pins = instances[name]
        found = collections.Counter()
        for pin, net in pins.items():
            if pin in outputs[cell]:
                continue
            driver = drivers.get(aliases.get(net, net))
            if driver is None:
                found["ports"] += 1
            elif driver in unit and kind[driver] != "fill":
                found[unit[driver]] += 1
            elif driver not in seen and len(seen) < SOURCE_LIMIT:
                seen.add(driver)
                found.update(sources(driver, seen))
        return found

    sys.setrecursionlimit(1000000)
    shares = {}
    for name in instances:
        if kind.get(name) == "clock":
            shares[name] = {CLOCK_TREE: 1.0}
        elif name in unit:
            shares[name] = {unit[name]: 1.0}

    # unnamed cells
    for name in instances:
        if name in unit:
            continue
        share = sinks(name)
        if not share or set(share) == {"ports"}:
            backward = sources(name, {name})
            backward.pop("ports", None)
            if backward:
                count = sum(backward.values())
                share = collections.Counter({key: value / count for key, value in backward.items()})
            else:
                share = collections.Counter({"ports": 1.0})
        # The clock tree is dropped from the cached cone itself, so later
        # cones through this cell see it without the clock tree too.
        share.pop(CLOCK_TREE, None)
        if not share:
            share = collections.Counter({CLOCK_TREE: 1.0})
        shares[name] = dict(share)
        kind[name] = "logic"
    return {name: (kind[name], shares[name]) for name in instances}


# --------------------------------------------------------------------------
# Power files
# --------------------------------------------------------------------------

def read_power(path, attribution, mode):
    if not os.path.isfile(path):
        fail(f"missing power file {path}")
    per_unit, per_class = collections.Counter(), collections.Counter()
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "total_w"} - set(reader.fieldnames or ())
        if missing:
            fail(f"{path} lacks the column(s) {', '.join(sorted(missing))}")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            name, text = row["instance"], row["total_w"]
            if None in row or None in row.values():
                fail(f"{where} does not have {len(reader.fieldnames)} fields")
            try:
                watts = float(text)
            except ValueError:
                fail(f"{where} has total_w {text!r}")
            if not math.isfinite(watts):
                fail(f"{where} has total_w {text!r}")
            if name in seen:
                fail(f"{where} repeats instance {name}")
            seen.add(name)

            power = watts * 1e3
            if name not in attribution:
                if watts > UNMATCHED_LIMIT:
                    fail(f"{where}: {name} draws {power:.4f} mW and is not in the netlist")
                per_class["other"] += power
                per_unit["other"] += power
                continue
            kind, share = attribution[name]
            if kind == "macro":
                power = {"liberty+add": power + MACRO_ADD, "spec": MACRO_ADD, "liberty": power}[mode]
            per_class[kind] += power
            for unit, part in share.items():
                per_unit[unit] += power * part

    absent = [name for name in attribution if name not in seen]
    if absent:
        fail(f"{path} has no row for {len(absent)} netlist instances, for example {absent[0]}")
    return per_unit, per_class


def parse_run(text):
    fields = text.split("=")
    if len(fields) not in (2, 3) or not all(fields):
        fail(f"run {text!r} is not LABEL=INSTANCES_TSV[=MODE]")
    mode = fields[2] if len(fields) == 3 else "liberty+add"
    if mode not in MODES:
        fail(f"run {fields[0]} has mode {mode!r}, not one of {', '.join(MODES)}")
    return fields[0], fields[1], mode


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def print_tables(runs):
    labels = list(runs)
    first = runs[labels[0]][0]
    units = sorted(set().union(*(per_unit for per_unit, _ in runs.values())), key=lambda unit: (-first[unit], unit))
    width = max(len(unit) for unit in units + ["unit"]) + 2

    print("Power by unit (mW)")
    print("unit".ljust(width) + "".join(label.rjust(14) for label in labels))
    for unit in units:
        print(unit.ljust(width) + "".join(f"{runs[label][0][unit]:14.3f}" for label in labels))
    print("TOTAL".ljust(width) + "".join(f"{sum(runs[label][0].values()):14.3f}" for label in labels))
    print()
    print("Power by class (mW)")
    print("class".ljust(width) + "".join(label.rjust(14) for label in labels))
    for kind in CLASSES:
        print(kind.ljust(width) + "".join(f"{runs[label][1][kind]:14.3f}" for label in labels))


def more_than(runs, higher, lower):
    for label in (higher, lower):
        if label not in runs:
            fail(f"--more-than names run {label}, which was not given")
    units = sorted(set(runs[higher][0]) | set(runs[lower][0]))
    units = [unit for unit in units if unit != "other"]
    failures = 0
    for unit in units:
        a, b = runs[higher][0][unit], runs[lower][0][unit]
        if not a > b:
            print(f"FAIL  {unit:28} {higher} {a:.6f} mW is not above {lower} {b:.6f} mW")
            failures += 1
    if failures:
        print(f"power_units: FAIL, {higher} is not above {lower} in {failures} of {len(units)} units")
        return False
    print(f"power_units: PASS, {higher} is above {lower} in all {len(units)} units")
    return True


def main():
    parser = argparse.ArgumentParser(description="Power of the final netlist by unit and class.")
    parser.add_argument("netlist")
    parser.add_argument("runs", nargs="+", metavar="LABEL=INSTANCES_TSV[=MODE]")
    parser.add_argument("--more-than", nargs=2, metavar=("LABEL_A", "LABEL_B"))
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(f"missing netlist {options.netlist}")
    requested = [parse_run(text) for text in options.runs]
    labels = [label for label, _, _ in requested]
    if len(set(labels)) != len(labels):
        fail("run labels must differ")
    for _, path, _ in requested:
        if not os.path.isfile(path):
            fail(f"missing power file {path}")

    attribution = attribute(options.netlist)
    runs = {label: read_power(path, attribution, mode) for label, path, mode in requested}
    print_tables(runs)
    if options.more_than:
        print()
        return 0 if more_than(runs, *options.more_than) else 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        print(f"power_units: FAIL, {error}")
        sys.exit(1)
