#!/usr/bin/env python3
# ==========================================================================
# check_xprop.py: control outputs known after reset from X
# ==========================================================================

import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate"))
import gatesim  # noqa: E402
from gatesim import fail  # noqa: E402

PLANES = range(4)
CORE_CONTROL = (["desc_ready", "cpl_valid"] +
                [f"pl{plane}_req_valid" for plane in PLANES] +
                [f"pl{plane}_rsp_ready" for plane in PLANES] +
                [f"hw{plane}_valid" for plane in PLANES])
FABRIC_CONTROL = ["ahb_hreadyout", "ahb_hresp"]
HANDSHAKE = re.compile(r"(valid|ready|hreadyout|hresp)$")

# Reset is held for 24.2 ns, above the 20 ns minimum, and released between
# clock edges so that no setup cycle is added.
RELEASE_PS = 24200
CYCLES_AFTER = 60

# The logic leaves reset at the third edge after release. Outputs must be
# known from the first edge after that.
DEADLINE_EDGES = 4


def read_samples(log_path, outputs):
    release = None
    samples = []
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("release "):
                fields = line.split()
                release = (int(fields[1]), int(fields[2]), int(fields[3]))
            elif line.startswith("sample "):
                fields = line.split()
                values = {}
                for field in fields[4:]:
                    match = re.fullmatch(r"(\w+)=([01xz]+)", field)
                    if match is None:
                        fail(f"unparsed field {field!r} in {log_path}")
                    values[match.group(1)] = match.group(2)
                if set(values) != set(outputs):
                    fail(f"sample in {log_path} lists {sorted(set(values) ^ set(outputs))} "
                         f"differently from the netlist outputs")
                for name, bits in values.items():
                    if len(bits) != outputs[name]:
                        fail(f"{name} is sampled with {len(bits)} bits, the netlist has "
                             f"{outputs[name]}")
                samples.append((int(fields[1]), int(fields[2]), int(fields[3]), values))
            elif line.startswith(("xprop_tb:", "VCD", "fakeregfile")) or not line.strip():
                continue
            elif re.search(r"\$finish called", line):
                continue
            else:
                fail(f"unexpected simulator output: {line.strip()!r}")
    if release is None or not samples:
        fail(f"{log_path} holds no release or no samples")
    return release, samples


def main():
    arguments, started, out_dir, report, netlist = gatesim.begin(
        "X propagation after reset of", "build/gate/xprop", 1800)

    # Ports
    outputs = {}
    for name, (direction, msb, lsb) in netlist.ports.items():
        if direction == "output":
            outputs[name] = 1 if msb is None else abs(msb - lsb) + 1
    control = CORE_CONTROL + FABRIC_CONTROL
    for name in control:
        if outputs.get(name) != 1:
            fail(f"control output {name} is missing or not one bit wide in the netlist")
    extra = [name for name in outputs if HANDSHAKE.search(name) and name not in control]
    if extra:
        fail(f"handshake outputs not in the control list: {', '.join(extra)}")

    # Simulation
    sources, _, stubs = gatesim.build_library(netlist, os.path.join(out_dir, "lib"))
    if stubs:
        report.append(f"Cells simulated as empty stubs: {', '.join(stubs)}.")
    netlist_copy, renamed = gatesim.simulation_copy(arguments.netlist, netlist, out_dir)
    if renamed:
        report.append(f"{len(renamed)} instances share a name with a net, which Verilog "
                      f"does not allow, and are renamed in the simulated copy.")
    binary = os.path.join(out_dir, "xprop_tb.vvp")
    gate_dir = gatesim.GATE_DIR
    compile_log = os.path.join(out_dir, "compile.log")
    compile_time = gatesim.run(
        ["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", "-I", gate_dir] + sources +
        [netlist_copy, os.path.join(gate_dir, "xprop_tb.v")], compile_log, arguments.timeout)
    with open(compile_log) as handle:
        for line in handle:
            if re.search(r"warning: Port .* (width|expects)|Unknown module|implicit", line):
                fail(f"compile warning taken as an error: {line.strip()}")
    log_path = os.path.join(out_dir, "simulate.log")
    simulate_time = gatesim.run(
        ["vvp", "-n", binary, f"+release={RELEASE_PS}", f"+cycles_after={CYCLES_AFTER}"],
        log_path, arguments.timeout)
    with open(log_path) as handle:
        if not re.search(r"^xprop_tb: \d+ samples$", handle.read(), re.MULTILINE):
            fail(f"simulation did not finish, see {log_path}")
    release, samples = read_samples(log_path, outputs)
    _, release_core, release_fabric = release

    # Control outputs
    report.append(f"Reset released at {release[0] / 1000:.1f} ns after {release_core} core_clk "
                  f"edges, {len(samples)} samples at core_clk falling edges, last one "
                  f"{samples[-1][1] - release_core} edges after release.")
    report.append(f"Compile {compile_time:.0f} s, simulation {simulate_time:.0f} s, total "
                  f"{time.monotonic() - started:.0f} s.")
    report.append("")
    report.append(f"{'output':<15} {'clock':<11} {'known from':>10} {'deadline':>9}  result")
    failed = []
    for name in control:
        fabric = name in FABRIC_CONTROL
        first = None
        for sample_time, core_edges, fabric_edges, values in samples:
            if values[name] in "01":
                if first is None:
                    first = (sample_time, core_edges, fabric_edges)
            else:
                first = None
        if fabric:
            deadline = release_fabric + DEADLINE_EDGES
            late = first is None or first[2] > deadline
            known = "never" if first is None else f"{first[2] - release_fabric:+d}"
        else:
            deadline = release_core + DEADLINE_EDGES
            late = first is None or first[1] > deadline
            known = "never" if first is None else f"{first[1] - release_core:+d}"
        if late:
            failed.append(name)
        report.append(f"{name:<15} {'fabric_clk' if fabric else 'core_clk':<11} {known:>10} "
                      f"{DEADLINE_EDGES:>+9d}  {'FAIL' if late else 'pass'}")

    # Data outputs
    data = [name for name in outputs if name not in control]
    last = samples[-1][3]
    unknown = {name: sum(bit in "xz" for bit in last[name]) for name in data}
    total = sum(outputs[name] for name in data)
    report.append("")
    report.append(f"Data outputs at the last sample: {sum(unknown.values())} of {total} bits "
                  f"X or Z.")
    for name in data:
        if unknown[name]:
            report.append(f"  {name:<17} {unknown[name]:>4} of {outputs[name]} bits X or Z")
    report.append("")
    report.append(f"{'FAIL' if failed else 'PASS'}: {len(control) - len(failed)} of {len(control)} "
                  f"control outputs known by the deadline")
    with open(os.path.join(out_dir, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    gatesim.run_check(main)
