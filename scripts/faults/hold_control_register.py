#!/usr/bin/env python3
# ==========================================================================
# hold_control_register.py: one control register loses its reset
# ==========================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
register = sys.argv[3] if len(sys.argv) > 3 else "u_intake.ready_q"
netlist = Netlist(source)

flops = [name for name in netlist.instances if name.lstrip("\\").startswith(register + "$")]
if len(flops) != 1:
    raise SystemExit(f"{len(flops)} flops of {register} in {source}, one expected")

# The flop takes its own QN as D. Like a register without reset, it then
# keeps the X that it starts with.
flop = flops[0]
feedback = netlist.instances[flop][1]["QN"]
text = netlist.connect({(flop, "D"): feedback})
with open(target, "w") as handle:
    handle.write(text)
print(f"hold_control_register: {flop} takes D from its own QN ({feedback}) in {target}")
