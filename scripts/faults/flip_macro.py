# ==========================================================================
# flip_macro.py: one register-file macro placed upside down
# ==========================================================================

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "u_parent_store.u_word_0.u_macro"

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None or not inst.getMaster().isBlock():
    raise SystemExit(f"flip_macro: no macro {name} in {source}")

# Mirrored about its horizontal axis in place, so the footprint and the pin
# side stay as they were and only the orientation is wrong.
before = str(inst.getOrient())
flipped = {"R0": "MX", "MY": "R180", "MX": "R0", "R180": "MY"}[before]
box = inst.getBBox()
x, y = box.xMin(), box.yMin()
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setOrient(flipped)
inst.setLocation(x, y)
inst.setPlacementStatus(status)
odb.write_db(database, target)
print(f"flip_macro: {name} turned from {before} to {flipped} at ({x}, {y}) in {target}")
