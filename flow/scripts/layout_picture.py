# ==========================================================================
# layout_picture.py: routed rsj coloured by unit, as a PNG
# ==========================================================================
"""Run as: openroad -python -exit flow/scripts/layout_picture.py --odb DATABASE
--out PNG --label "WHICH RUN" [--width 1000 --height 520]
"""

import argparse
import re
from collections import Counter
from pathlib import Path

import odb
import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("lane",         "joiner lane",       "#1f77b4"),
    ("tag_table",    "tag table",         "#ff7f0e"),
    ("counter_file", "counter file",      "#2ca02c"),
    ("splitter",     "splitter",          "#d62728"),
    ("walker",       "walker",            "#9467bd"),
    ("parent_store", "parent store",      "#8c564b"),
    ("intake",       "descriptor intake", "#e377c2"),
    ("completion",   "completion",        "#bcbd22"),
    ("ahb_bridge",   "AHB bridge",        "#17becf"),
    ("regs",         "registers",         "#f5c400"),
    ("bist",         "BIST",              "#1a1a80"),
    ("resets",       "resets and syncs",  "#00a884"),
    ("clock",        "clock tree",        "#505050"),
    ("buffers",      "hold and repair",   "#a8a8a8"),
]
STRAPS = {"VDD": "#c00000", "VSS": "#0000c0"}
STRAP_LAYERS = ("M6", "M7", "M8", "M9")
MACRO_FILL = "#e6e6e6"
PIN_COLOUR = "#000000"

UNIT_OF_TOP = {"u_counter_file": "counter_file", "u_splitter": "splitter", "u_walker": "walker",
               "u_parent_store": "parent_store", "u_intake": "intake", "u_completion": "completion",
               "u_ahb_bridge": "ahb_bridge", "u_regs": "regs", "u_bist": "bist",
               "u_core_reset": "resets", "u_fabric_reset": "resets", "u_plane_down_sync": "resets",
               "bridge_fabric_rst_q": "resets"}
UNIT_OF_PLANE = {"u_lane": "lane", "u_tag_table": "tag_table"}
CLOCK_NAME = re.compile(r"clk")
BUFFER_NAME = re.compile(r"(hold|place|rebuffer|wire|load_slew|clone|split|input|output)\d+$|scan_\w+_buffer$")
PASSES = 12


def unit_of(name):
    """Unit from the hierarchy prefix of an instance or net name."""
    parts = name.replace("\\", "").split(".")
    top = re.sub(r"\$.*", "", parts[0])
    if top.startswith("gen_plane[") and len(parts) > 1:
        return UNIT_OF_PLANE.get(parts[1])
    return UNIT_OF_TOP.get(top)


# --------------------------------------------------------------------------
# Units of the placed cells
# --------------------------------------------------------------------------

def classify(block):
    """Unit of every standard cell. Registers carry their RTL name, and the
    flattened gates are named _N_, so a gate takes the unit of its output
    net's name or else the most common unit among the cells it drives."""
    units, outputs, cells = {}, {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        name = inst.getName()
        cells.append(inst)
        if CLOCK_NAME.match(name):
            units[name] = "clock"
            continue
        if BUFFER_NAME.match(name):
            units[name] = "buffers"
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        outputs[name] = nets
        found = unit_of(name)
        for net in nets:
            found = found or unit_of(net.getName())
        if found and name not in units:
            units[name] = found

    # Buffers take a unit for the vote only, and are drawn grey
    votes = {}
    for _ in range(PASSES):
        changed = False
        for inst in cells:
            name = inst.getName()
            if name in votes or (name in units and units[name] not in ("buffers",)):
                continue
            tally = Counter()
            for net in outputs.get(name, []):
                for iterm in net.getITerms():
                    load = iterm.getInst().getName()
                    vote = votes.get(load) or units.get(load)
                    if vote and vote not in ("clock", "buffers"):
                        tally[vote] += 1
            if tally:
                votes[name] = tally.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name, vote in votes.items():
        units.setdefault(name, vote)
    return cells, units


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="layout_picture.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True, help="run that made the database")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--height", type=int, default=520)
    arguments = parser.parse_args()
    if not Path(arguments.odb).is_file():
        raise SystemExit(f"layout_picture: no database {arguments.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells, units = classify(block)

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("rsj")
    keys = ["text", "pin", "VDD", "VSS", "macro", "die"] + [key for key, _, _ in UNITS] + ["other"]
    layers = {key: layout.layer(number, 0, key) for number, key in enumerate(keys, start=1)}

    def layer(key):
        return top.shapes(layers[key])

    def box(shapes, x0, y0, x1, y1):
        shapes.insert(kdb.DBox(x0, y0, x1, y1))

    def microns(rect):
        return rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu

    die = microns(block.getDieArea())
    box(layer("die"), *die)

    counts = Counter()
    for inst in cells:
        unit = units.get(inst.getName(), "other")
        counts[unit] += 1
        box(layer(unit), *microns(inst.getBBox()))

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box(layer("macro"), *microns(inst.getBBox()))

    # Straps are drawn as centre lines, so the cells stay visible under M6
    # and M7 at a 2.7 um pitch.
    line = 0.5 * (die[2] - die[0]) / arguments.width
    for net_name in STRAPS:
        shapes = layer(net_name)
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in STRAP_LAYERS:
                    continue
                x0, y0, x1, y1 = microns(wire)
                if x1 - x0 > y1 - y0:
                    middle = (y0 + y1) / 2
                    box(shapes, x0, middle - line, x1, middle + line)
                else:
                    middle = (x0 + x1) / 2
                    box(shapes, middle - line, y0, middle + line, y1)

    # Pins are tiny, so each is marked by a square of 1.5 um
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = microns(shape)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                box(layer("pin"), x - 0.75, y - 0.75, x + 0.75, y + 0.75)

    # Legend and title to the right of and above the die
    scale = (die[2] - die[0]) / (0.78 * arguments.width)
    view_width = arguments.width * scale
    view_height = arguments.height * scale
    left = die[0] - 0.01 * view_width
    bottom = die[1] - (view_height - (die[3] - die[1]) - 30 * scale) / 2
    font = kdb.TextGenerator.default_generator()
    text_height = 11 * scale

    def write(text, x, y, height=text_height):
        region = font.text(text, layout.dbu, height / font.dheight())
        layer("text").insert(region.moved(kdb.Point(round(x / layout.dbu), round(y / layout.dbu))))

    entries = [(key, text) for key, text, _ in UNITS if counts[key]]
    entries += [("other", "other logic")] if counts["other"] else []
    entries += [("macro", "register-file macro"), ("pin", "signal pin"), ("VDD", "VDD strap M6-M9"),
                ("VSS", "VSS strap M6-M9")]
    step = 22 * scale
    x = die[2] + 0.02 * view_width
    y = die[3] - 4 * scale
    for key, text in entries:
        swatch = layer(key)
        if key in STRAPS:
            box(swatch, x, y + 4 * scale, x + 14 * scale, y + 6 * scale)
        else:
            box(swatch, x, y, x + 14 * scale, y + 10 * scale)
        write(text, x + 20 * scale, y)
        y -= step
    write(arguments.label, die[0], die[3] + 10 * scale, 14 * scale)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = {key: colour for key, _, colour in UNITS}
    colours.update(STRAPS, other="#e8d8b0", macro=MACRO_FILL, pin=PIN_COLOUR, die="#000000", text="#000000")
    for key, index in layers.items():
        properties = klay.LayerProperties()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.fill_color = int(colours[key][1:], 16)
        properties.frame_color = 0x000000 if key in ("macro", "die") else properties.fill_color
        properties.dither_pattern = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(arguments.out, arguments.width, arguments.height, 0, 2, 0,
                                 kdb.DBox(left, bottom, left + view_width, bottom + view_height), False)
    print(f"layout_picture: {arguments.out}, {len(cells)} cells, "
          + ", ".join(f"{key} {counts[key]}" for key, _, _ in UNITS if counts[key])
          + (f", other {counts['other']}" if counts["other"] else ""))


if __name__ == "__main__":
    main()
