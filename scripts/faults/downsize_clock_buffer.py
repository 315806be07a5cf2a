# ==========================================================================
# downsize_clock_buffer.py: one clock-tree buffer swapped for BUFx2
# ==========================================================================

import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "clk_h_centre_buf"

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None:
    raise SystemExit(f"downsize_clock_buffer: no instance {name} in {source}")

before = inst.getMaster().getName()
after = re.sub(r"^BUFx\w+?_", "BUFx2_", before)
master = database.findMaster(after)
if after == before or master is None:
    raise SystemExit(f"downsize_clock_buffer: {name} is a {before}, no BUFx2 of its kind")
inst.swapMaster(master)
odb.write_db(database, target)
print(f"downsize_clock_buffer: {name} {before} replaced by {after} in {target}")
