#!/usr/bin/env python3
# ==========================================================================
# swap_scan_inputs.py: first flops of two scan chains swap SI
# ==========================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)

heads = []
for port in ("scan_core_in[0]", "scan_core_in[1]"):
    flops = netlist.through_repeaters(port, "SI")
    if len(flops) != 1:
        raise SystemExit(f"{port} reaches {len(flops)} SI pins, one expected")
    heads.append(flops[0])

first, second = heads
nets = {name: netlist.instances[name][1]["SI"] for name in heads}
text = netlist.connect({(first, "SI"): nets[second], (second, "SI"): nets[first]})
with open(target, "w") as handle:
    handle.write(text)
print(f"swap_scan_inputs: {first} and {second} swap SI ({nets[first]}, {nets[second]}) in {target}")
