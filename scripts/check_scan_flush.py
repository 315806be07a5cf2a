#!/usr/bin/env python3
# ==========================================================================
# check_scan_flush.py: shift a pattern through every scan chain
# ==========================================================================

import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate"))
import gatesim  # noqa: E402
from gatesim import fail  # noqa: E402

CHAINS = {
    "core_clk":   ("scan_core_in", "scan_core_out", 16),
    "fabric_clk": ("scan_fabric_in", "scan_fabric_out", 2),
}
SCAN_ENABLE = "scan_en"
SEARCH_LIMIT = 100000
PATTERN_MARGIN = 64
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def base_name(cell):
    return FLAVOUR.sub("", cell)


# --------------------------------------------------------------------------
# Chain structure from the netlist
# --------------------------------------------------------------------------

class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.inputs = set(netlist.port_bits("input"))
        self.aliases = {}
        self.drivers = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right
        for index, (cell, name, pins) in enumerate(netlist.instances):
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{name} ({cell}) has pin {pin}, which its model lacks")
                if direction != "output":
                    continue
                for bit in bits:
                    if bit in self.drivers or bit in self.aliases:
                        fail(f"net {bit} has more than one driver")
                    self.drivers[bit] = (index, pin)

    def driver(self, net):
        # Returns ('port', bit), ('constant', bit) or (instance index, pin)
        for _ in range(SEARCH_LIMIT):
            if net in self.inputs:
                return "port", net
            if net.startswith("1'b"):
                return "constant", net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return "undriven", net
            return self.drivers[net]
        fail(f"assignments loop at {net}")

    def single(self, pins, pin, name):
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            fail(f"{name} has no single-bit connection on {pin}")
        return bits[0]

    def source(self, net, through_gates, memo):
        """Port behind a net through buffers, inverters and (optionally) clock gates."""
        path = []
        inversions = 0
        result = None
        for _ in range(SEARCH_LIMIT):
            if net in memo:
                port, more = memo[net]
                result = (port, inversions + more)
                break
            kind, item = self.driver(net)
            if kind in ("port", "constant", "undriven"):
                result = (f"{kind} {item}" if kind != "port" else item, inversions)
                break
            cell, name, pins = self.netlist.instances[kind]
            base = base_name(cell)
            path.append((net, inversions))
            if re.match(r"(BUF|HB)", base):
                net = self.single(pins, "A", name)
            elif re.match(r"(INV|CKINV)", base):
                inversions += 1
                net = self.single(pins, "A", name)
            elif through_gates and base.startswith("ICG"):
                net = self.single(pins, "CLK", name)
            else:
                result = (f"cell {name} ({cell})", inversions)
                break
        if result is None:
            fail(f"no source found within {SEARCH_LIMIT} steps from {net}")
        port, total = result
        for visited, before in path:
            memo[visited] = (port, total - before)
        return result


def trace_chain(connectivity, out_bit):
    flops = []
    inverters = 0
    seen = set()
    net = out_bit
    for _ in range(SEARCH_LIMIT):
        kind, item = connectivity.driver(net)
        if kind == "port":
            flops.reverse()
            return item, flops, inverters
        if kind == "constant":
            fail(f"{out_bit} traces back to a tie ({item}) after {len(flops)} flops")
        if kind == "undriven":
            fail(f"{out_bit} traces back to undriven net {item} after {len(flops)} flops")
        cell, name, pins = connectivity.netlist.instances[kind]
        if name in seen:
            fail(f"{out_bit} runs into a loop at {name}")
        seen.add(name)
        base = base_name(cell)
        if base.startswith("SDFH") and item == "QN":
            flops.append(name)
            net = connectivity.single(pins, "SI", name)
        elif re.match(r"(BUF|HB)", base):
            net = connectivity.single(pins, "A", name)
        elif re.match(r"(INV|CKINV)", base):
            inverters += 1
            net = connectivity.single(pins, "A", name)
        else:
            fail(f"{out_bit} passes through {name} ({cell}), which is not a scan flop, "
                 f"buffer or inverter")
    fail(f"{out_bit} is longer than {SEARCH_LIMIT} cells")


def find_chains(netlist, directions):
    connectivity = Connectivity(netlist, directions)
    chains = []
    clock_memo = {}
    enable_memo = {}
    on_chain = {}
    instances = {name: pins for _, name, pins in netlist.instances}

    for clock, (in_port, out_port, count) in CHAINS.items():
        for name in (in_port, out_port):
            if name not in netlist.ports:
                fail(f"netlist has no port {name}")
            _, msb, lsb = netlist.ports[name]
            width = 1 if msb is None else abs(msb - lsb) + 1
            if width != count:
                fail(f"port {name} has {width} bits, {count} chains are expected on {clock}")

        for index in range(count):
            out_bit = f"{out_port}[{index}]"
            start, flops, inverters = trace_chain(connectivity, out_bit)
            if start != f"{in_port}[{index}]":
                fail(f"{out_bit} traces back to {start}, not {in_port}[{index}]")
            if not flops:
                fail(f"{out_bit} reaches {start} through no scan flop")

            # Clock and scan enable of every flop
            for flop in flops:
                if flop in on_chain:
                    fail(f"{flop} is on the chains of {on_chain[flop]} and {out_bit}")
                on_chain[flop] = out_bit
            for flop in flops:
                pins = instances[flop]
                port, inversions = connectivity.source(
                    connectivity.single(pins, "CLK", flop), True, clock_memo)
                if port != clock or inversions % 2:
                    fail(f"{flop} on {out_bit} is clocked from {port} with {inversions} "
                         f"inversions, not from {clock}")
                port, inversions = connectivity.source(
                    connectivity.single(pins, "SE", flop), False, enable_memo)
                if port != SCAN_ENABLE or inversions % 2:
                    fail(f"{flop} on {out_bit} has its SE from {port}, not from {SCAN_ENABLE}")

            chains.append({
                "clock": clock,
                "in": start,
                "out": out_bit,
                "length": len(flops),
                "parity": (len(flops) + inverters) % 2,
                "inverters": inverters,
            })

    registers = [name for cell, name, _ in netlist.instances
                 if re.match(r"(SDF|DFF|DHL|DLL)", base_name(cell))]
    missing = [name for name in registers if name not in on_chain]
    if missing:
        fail(f"{len(missing)} of {len(registers)} registers are on no scan chain, "
             f"for example {', '.join(missing[:3])}")
    expected = sum(count for _, _, count in CHAINS.values())
    if len(chains) != expected:
        fail(f"{len(chains)} chains found, {expected} expected")
    return chains, len(registers)


# --------------------------------------------------------------------------
# Streams, simulation and comparison
# --------------------------------------------------------------------------

def make_streams(chains, cycles):
    streams = []
    for number, _ in enumerate(chains):
        generator = random.Random(0x5CA9 + number)
        walking = [0] * 6 + [1] + [0] * 6 + [1] * 6 + [0] + [1] * 6
        stream = walking + [generator.getrandbits(1) for _ in range(cycles - len(walking))]
        streams.append(stream[:cycles])
    return streams


def write_pattern(path, chains, streams, cycles):
    # One line per cycle, scan_fabric_in[1:0] then scan_core_in[15:0]
    columns = bit_columns(chains)
    with open(path, "w") as handle:
        for cycle in range(cycles):
            line = ["0"] * len(columns)
            for number, column in enumerate(columns):
                line[column] = str(streams[number][cycle])
            handle.write("".join(line) + "\n")


def bit_columns(chains):
    fabric_width = CHAINS["fabric_clk"][2]
    core_width = CHAINS["core_clk"][2]
    columns = []
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
        if chain["clock"] == "fabric_clk":
            columns.append(fabric_width - 1 - index)
        else:
            columns.append(fabric_width + core_width - 1 - index)
    return columns


def compare(trace_path, chains, streams, cycles):
    columns = bit_columns(chains)
    samples = {}
    with open(trace_path) as handle:
        for line in handle:
            match = re.fullmatch(r"(\d+) ([01xz]+) ([01xz]+)\n?", line)
            if match is None:
                fail(f"unparsed line in {trace_path}: {line.strip()!r}")
            samples[int(match.group(1))] = match.group(2) + match.group(3)
    if sorted(samples) != list(range(1, cycles + 1)):
        fail(f"{trace_path} holds {len(samples)} samples, {cycles} expected")

    for number, chain in enumerate(chains):
        length, parity = chain["length"], chain["parity"]
        chain.update(compared=0, mismatches=0, unknown=0, first=None)
        for cycle in range(length, cycles + 1):
            got = samples[cycle][columns[number]]
            expected = str(streams[number][cycle - length] ^ parity)
            chain["compared"] += 1
            if got in "xz":
                chain["unknown"] += 1
            elif got != expected:
                chain["mismatches"] += 1
            else:
                continue
            if chain["first"] is None:
                chain["first"] = (cycle, expected, got)


def report_table(chains):
    lines = [f"{'chain':<20} {'clock':<11} {'length':>6} {'parity':<6} {'compared':>8}  result"]
    for chain in chains:
        if "compared" not in chain:
            result = "not simulated"
        elif chain["mismatches"] or chain["unknown"] or chain["compared"] <= chain["length"]:
            cycle, expected, got = chain["first"] or (0, "-", "-")
            result = (f"FAIL {chain['mismatches']} mismatches, {chain['unknown']} X/Z, "
                      f"first at cycle {cycle} (expected {expected}, got {got})")
        else:
            result = "pass"
        parity = "odd" if chain["parity"] else "even"
        compared = chain.get("compared", 0)
        lines.append(f"{chain['out']:<20} {chain['clock']:<11} {chain['length']:>6} "
                     f"{parity:<6} {compared:>8}  {result}")
    return lines


def main():
    arguments, started, out_dir, report, netlist = gatesim.begin(
        "Scan flush of", "build/gate/scan_flush", 3600)

    # Structure
    sources, directions, stubs = gatesim.build_library(netlist, os.path.join(out_dir, "lib"))
    if stubs:
        report.append(f"Cells simulated as empty stubs: {', '.join(stubs)}.")
    chains, registers = find_chains(netlist, directions)
    report.append(f"{len(chains)} chains hold all {registers} registers.")
    netlist_copy, renamed = gatesim.simulation_copy(arguments.netlist, netlist, out_dir)
    if renamed:
        report.append(f"{len(renamed)} instances share a name with a net, which Verilog "
                      f"does not allow, and are renamed in the simulated copy "
                      f"({', '.join(renamed[:4])}{', ...' if len(renamed) > 4 else ''}).")

    # Simulation
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + PATTERN_MARGIN
    streams = make_streams(chains, cycles)
    pattern_path = os.path.join(out_dir, "pattern.mem")
    trace_path = os.path.join(out_dir, "trace.txt")
    write_pattern(pattern_path, chains, streams, cycles)
    if os.path.exists(trace_path):
        os.remove(trace_path)

    binary = os.path.join(out_dir, "scan_flush_tb.vvp")
    gate_dir = gatesim.GATE_DIR
    compile_time = gatesim.run(
        ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", "-I", gate_dir] + sources +
        [netlist_copy, os.path.join(gate_dir, "scan_flush_tb.v")],
        os.path.join(out_dir, "compile.log"), arguments.timeout)
    with open(os.path.join(out_dir, "compile.log")) as handle:
        for line in handle:
            if re.search(r"warning: Port .* (width|expects)|Unknown module|implicit", line):
                fail(f"compile warning taken as an error: {line.strip()}")
    log_path = os.path.join(out_dir, "simulate.log")
    simulate_time = gatesim.run(
        ["vvp", "-n", binary, f"+cycles={cycles}", f"+pattern={pattern_path}",
         f"+trace={trace_path}"], log_path, arguments.timeout)
    with open(log_path) as handle:
        if f"scan_flush_tb: {cycles} cycles shifted" not in handle.read():
            fail(f"simulation did not finish, see {log_path}")
    compare(trace_path, chains, streams, cycles)

    # Report
    failed = [chain for chain in chains if chain["mismatches"] or chain["unknown"] or
              chain["compared"] <= chain["length"]]
    report.append(f"{cycles} shift cycles, compile {compile_time:.0f} s, simulation "
                  f"{simulate_time:.0f} s, total {time.monotonic() - started:.0f} s.")
    report.append("")
    report.extend(report_table(chains))
    report.append("")
    report.append(f"{'FAIL' if failed else 'PASS'}: {len(chains) - len(failed)} of "
                  f"{len(chains)} chains flushed bit-exactly")
    with open(os.path.join(out_dir, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    gatesim.run_check(main)
