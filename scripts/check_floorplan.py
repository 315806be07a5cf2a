# ==========================================================================
# check_floorplan.py: floorplan and scan targets of the placed rsj
# ==========================================================================
"""Holds a placed rsj database and the flow's settings to the floorplan.

Run as: openroad -python -exit scripts/check_floorplan.py PLACED.odb
Prints one line for each rule and exits with 1 if any rule fails or cannot
be judged.
"""

import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"

UTILIZATION_MAX = 54.0       # % of the core, final target
SLVT_MAX = 28.0              # % of standard-cell instances
KEEP_OUT = 1.0               # um of clear rows around a macro
PIN_CHANNEL = 10.0           # um in front of a macro's pins
COLUMN_WIDTH = 48.0          # um, west control column
CLOCK_CORNER = 10.0          # um from the south-west corner
CHAINS = {"core_clk": ("scan_core_in", "scan_core_out", 16),
          "fabric_clk": ("scan_fabric_in", "scan_fabric_out", 2)}
CHAIN_SPREAD = 2             # longest minus shortest chain of a clock
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M8", "M9")
EDGE_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "west": ("M4", "M6")}
WEST_PORTS = ("desc_", "cpl_", "plane_down", "ahb_", "scan_", "core_rst_n", "fabric_rst_n", "fabric_clk")
MACRO = "fakeregfile_128x64"

failures = []


def judge(rule, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {rule:22} {text}")
    if not passed:
        failures.append(rule)


def settings():
    values = {}
    for line in CONFIG.read_text().splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found[1]] = found[2]
    return values


def microns(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def level(name):
    found = re.match(r"M(\d+)$", name)
    return int(found[1]) if found else 0


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

def check_outline(block, dbu):
    die, core = microns(block.getDieArea(), dbu), microns(block.getCoreArea(), dbu)
    for name, box in (("die", die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        judge(f"outline/{name}", abs(width / height - 2.0) < 0.01,
              f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1, long edges north and south")
    return die, core


def check_utilization(block, dbu, core):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    share = 100 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    judge("utilization", share <= UTILIZATION_MAX,
          f"{share:.1f}% (cells and taps {cells:.0f} um2, macros {macros:.0f} um2), at most {UTILIZATION_MAX}%")


def check_threshold(block):
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() != "CORE":
            continue
        cells += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    share = 100 * slvt / cells if cells else 100.0
    judge("threshold/slvt", cells > 0 and share <= SLVT_MAX,
          f"{share:.1f}% of {cells} cells are SLVT, at most {SLVT_MAX}%")


def pin_side(inst):
    """Edge of the placed macro that holds its signal pins (west in R0)."""
    return {"R0": "west", "MY": "east", "MX": "west", "R180": "east"}.get(str(inst.getOrient()), "other")


def check_macros(block, dbu, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    judge("macros/count", len(macros) == 8, f"{len(macros)} {MACRO}")
    boxes = {inst.getName(): microns(inst.getBBox(), dbu) for inst in macros}

    # The keep-out is made by cutting rows, so it is judged on the rows and
    # holds alike before and after legalization.
    crowded = []
    for row in block.getRows():
        box = microns(row.getBBox(), dbu)
        crowded += [f"{row.getName()} at {name}" for name, macro in boxes.items() if overlaps(box, grow(macro, KEEP_OUT - 0.001))]
    judge("macros/keep-out", not crowded,
          f"{len(crowded)} rows within {KEEP_OUT} um of a macro" + (f", such as {crowded[0]}" if crowded else ""))

    wrong = [inst.getName() for inst in macros if str(inst.getOrient()) not in ("R0", "MY")]
    judge("macros/orientation", not wrong, "all R0 or MY, supply bars horizontal" if not wrong else f"{wrong}")

    blocked = []
    for inst in macros:
        box = boxes[inst.getName()]
        side = pin_side(inst)
        channel = (box[2], box[1], box[2] + PIN_CHANNEL, box[3]) if side == "east" else (box[0] - PIN_CHANNEL, box[1], box[0], box[3])
        inside = core[0] <= channel[0] and channel[2] <= core[2]
        if not inside or any(overlaps(channel, other) for name, other in boxes.items() if name != inst.getName()):
            blocked.append(inst.getName())
    judge("macros/pin-channel", not blocked, f"every macro has {PIN_CHANNEL} um clear in front of its pins" if not blocked else f"blocked: {blocked}")

    store = sorted((inst for inst in macros if "u_parent_store" in inst.getName()), key=lambda inst: boxes[inst.getName()][0])
    facing = len(store) == 4
    if facing:
        west, east = store[:2], store[2:]
        gap = min(boxes[i.getName()][0] for i in east) - max(boxes[i.getName()][2] for i in west)
        facing = (all(pin_side(i) == "east" for i in west) and all(pin_side(i) == "west" for i in east)
                  and gap >= PIN_CHANNEL and max(boxes[i.getName()][2] for i in east) <= core[0] + COLUMN_WIDTH)
    judge("macros/parent-store", facing, "two face-to-face pairs on one channel in the west column")

    lanes = (core[2] - core[0] - COLUMN_WIDTH) / 4
    misplaced = []
    for inst in macros:
        if "u_scoreboard" not in inst.getName():
            continue
        box = boxes[inst.getName()]
        lane = int((box[0] - core[0] - COLUMN_WIDTH) // lanes)
        if not (0 <= lane < 4 and box[3] > core[3] - 2.0 and pin_side(inst) == "east"):
            misplaced.append(inst.getName())
    judge("macros/scoreboards", not misplaced and sum("u_scoreboard" in i.getName() for i in macros) == 4,
          "one at the north of each lane, pins east" if not misplaced else f"{misplaced}")

    # Detailed routing reaches a 24 nm pin only along a track through its
    # centre: R06's macros at row height alone missed the M4 tracks by 6 to
    # 18 nm and 15 pins got no path (DRT-0255).
    off_track = []
    grids = {}
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {shape.getTechLayer().getName(): shape.getTechLayer()
                      for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()}
            if len(layers) != 1:
                raise RuntimeError(f"{iterm.getMTerm().getName()} has shapes on {sorted(layers)}, one layer expected")
            layer = next(iter(layers.values()))
            if layer.getName() not in grids:
                grid = block.findTrackGrid(layer)
                if grid is None:
                    raise RuntimeError(f"no track grid on {layer.getName()}")
                grids[layer.getName()] = (layer.getDirection(), set(grid.getGridX()), set(grid.getGridY()))
            direction, xs, ys = grids[layer.getName()]
            box = iterm.getBBox()
            if direction == "HORIZONTAL":
                on = (box.yMin() + box.yMax()) // 2 in ys
            else:
                on = (box.xMin() + box.xMax()) // 2 in xs
            if not on:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    judge("macros/pin-tracks", not off_track and bool(grids),
          f"{len(off_track)} macro signal pins off their layer's tracks" + (f", such as {off_track[0]}" if off_track else ""))


def edge_of(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def check_pins(block, dbu, die, core):
    lanes = (core[2] - core[0] - COLUMN_WIDTH) / 4
    wrong, layers, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(box.getTechLayer().getName(), microns(box, dbu)) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        layer, box = boxes[0]
        edge = edge_of(box, die)
        middle = (box[0] + box[2]) / 2
        lane = int((middle - core[0] - COLUMN_WIDTH) // lanes)
        if name == "core_clk":
            good = ((edge == "south" and box[0] - die[0] <= CLOCK_CORNER) or
                    (edge == "west" and box[1] - die[1] <= CLOCK_CORNER))
        elif re.match(r"pl(\d)_", name):
            good = edge == "north" and lane == int(name[2])
        elif re.match(r"hw(\d)_", name):
            good = edge == "south" and lane == int(name[2])
        elif name.startswith(WEST_PORTS):
            good = edge == "west"
        else:
            good = False
        if not good:
            wrong.append(f"{name} ({edge})")
        if layer not in EDGE_LAYERS.get(edge, ()):
            layers.append(f"{name} ({layer})")
    judge("pins/placed", not unplaced, f"{len(unplaced)} ports without a pin" + (f", such as {unplaced[0]}" if unplaced else ""))
    judge("pins/sides", not wrong, "every interface on its edge and lane" if not wrong else f"{len(wrong)} off, such as {wrong[:3]}")
    judge("pins/layers", not layers, "M5 and M7 north and south, M4 and M6 west" if not layers else f"{len(layers)} off, such as {layers[:3]}")


def is_buffer(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master.getName()) is not None


def scan_loads(net):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst.getMaster()):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
             and not inst.getMaster().isBlock()]
    judge("scan/flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} without scan"
          + (f", such as {plain[0]}" if plain else ""))

    covered = set()
    for clock, (scan_in, scan_out, count) in CHAINS.items():
        lengths, broken = [], []
        for index in range(count):
            bterm = block.findBTerm(f"{scan_in}[{index}]")
            loads = scan_loads(bterm.getNet()) if bterm and bterm.getNet() else []
            length = 0
            while len(loads) == 1 and loads[0][0] == "flop":
                inst = loads[0][1]
                if inst.getName() in covered:
                    break
                covered.add(inst.getName())
                length += 1
                loads = scan_loads(inst.findITerm("QN").getNet())
            if loads != [("port", f"{scan_out}[{index}]")]:
                broken.append(f"{scan_in}[{index}]")
            lengths.append(length)
        spread = max(lengths) - min(lengths) if lengths else 0
        judge(f"scan/{clock}", not broken and spread <= CHAIN_SPREAD,
              f"{count} chains of {min(lengths)} to {max(lengths)} flops" + (f", broken: {broken[:3]}" if broken else ""))
    judge("scan/coverage", len(covered) == len(flops), f"{len(covered)} of {len(flops)} scan flops on a chain")


def check_layers(block, config):
    judge("layers/setting", config.get("MAX_ROUTING_LAYER") == SIGNAL_TOP,
          f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, signals end at {SIGNAL_TOP}")
    high, supply_layers, foreign = [], set(), []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else ""
                if layer in SUPPLY_LAYERS:
                    (supply_layers.add(layer) if special else foreign.append(net.getName()))
        wire = net.getWire()
        if wire is None or special:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and level(layer.getName()) > level(SIGNAL_TOP):
                high.append(net.getName())
                break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if level(box.getTechLayer().getName()) > level(SIGNAL_TOP) and bterm.getSigType() not in ("POWER", "GROUND"):
                    high.append(bterm.getName())
    judge("layers/signal", not high, f"no signal above {SIGNAL_TOP}" if not high else f"{len(high)} above, such as {high[:3]}")
    judge("layers/supply", not foreign and supply_layers == set(SUPPLY_LAYERS),
          f"M8 and M9 carry VDD and VSS only, straps on {sorted(supply_layers)}" + (f", others: {foreign[:3]}" if foreign else ""))


def main(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    config = settings()
    die, core = check_outline(block, dbu)
    check_utilization(block, dbu, core)
    check_threshold(block)
    check_macros(block, dbu, core)
    check_pins(block, dbu, die, core)
    check_chains(block)
    check_layers(block, config)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} rules failed) on {path}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print("check_floorplan: FAIL, give one placed .odb that exists")
        sys.exit(1)
    try:
        main(sys.argv[1])
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL, could not judge: {error!r}")
        sys.exit(1)
