# ==========================================================================
# ir_map.py: static IR drop maps and summary
# ==========================================================================
"""ir_estimate.tcl draws its estimate with python3 ir_map.py FOLDER, which
needs no matplotlib. The sign-off and sustained maps, one PNG a rail, are drawn
under openroad -python and need matplotlib in the tools' Python."""

import argparse
import csv
import json
import math
import struct
import sys
import zlib
from pathlib import Path

SCALE     = 3          # pixels per um
SUPPLY    = 0.7
LIMIT_PCT = 2.4
COLUMNS   = ("X location", "Y location", "Voltage")
TILE      = 1.0        # um


class MapError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def is_ground(net):
    return net.upper().startswith(("VSS", "GND"))


def read_voltages(path, net):
    """Rows of (instance, x, y, drop) of one voltage file, drop in volts."""
    if not path.is_file():
        raise MapError(f"{path}: no such voltage file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, skipinitialspace=True)
        header = [name.strip() for name in next(reader, [])]
        if any(name not in header for name in COLUMNS):
            raise MapError(f"{path}: header {header} lacks one of {list(COLUMNS)}")
        where = [header.index(name) for name in COLUMNS]
        instance = header.index("Instance") if "Instance" in header else None
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise MapError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                x, y, volts = (float(fields[index]) for index in where)
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read {fields}") from None
            if not -0.5 * SUPPLY < volts < 1.5 * SUPPLY:
                raise MapError(f"{path}:{number}: {volts} V is not a voltage of a {SUPPLY} V supply")
            drop = volts if is_ground(net) else SUPPLY - volts
            rows.append((fields[instance] if instance is not None else "", x, y, drop))
    if not rows:
        raise MapError(f"{path}: no voltage rows")
    return rows


def read_outline(path):
    die, macros = None, []
    for line in Path(path).read_text().splitlines():
        kind, *values = line.split()
        box = tuple(float(value) for value in values)
        if kind == "die":
            die = box
        else:
            macros.append(box)
    if die is None:
        raise MapError(f"{path}: no die line")
    return die, macros


def database_outline(path):
    """Die and macro boxes (um) of a database; needs openroad -python."""
    import odb

    if not Path(path).is_file():
        raise MapError(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    macros = [microns(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    return microns(block.getDieArea()), macros


def read_bumps(path, net):
    """Bump points (x, y, layer) of one net from the power.sources table that sign-off reads."""
    import tomllib

    if not Path(path).is_file():
        raise MapError(f"{path}: no such bump file")
    try:
        sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise MapError(f"{path}: no power.sources table ({error})") from None
    if net not in sources:
        raise MapError(f"{path}: power.sources has no {net} rail, only {sorted(sources)}")
    points = []
    for entry in sources[net]:
        if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                or not all(isinstance(value, (int, float)) for value in entry[1:])):
            raise MapError(f"{path}: {net} source {entry} is not [layer, x, y]")
        points.append((float(entry[1]), float(entry[2]), entry[0]))
    if not points:
        raise MapError(f"{path}: no {net} bumps")
    return points


def read_power(path):
    """Power in mW: figure power_mw of a sign-off report.json, or the sum of
    column grid_w of the instances.tsv that ir_sustained.tcl hangs on the grid."""
    path = Path(path)
    if not path.is_file():
        raise MapError(f"{path}: no such power file")
    if path.suffix == ".json":
        try:
            power = json.loads(path.read_text())["figures"]["power_mw"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise MapError(f"{path}: no figure power_mw ({error})") from None
        if not isinstance(power, (int, float)) or not math.isfinite(power) or power <= 0:
            raise MapError(f"{path}: power_mw is {power!r}")
        return float(power)
    watts = 0.0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "grid_w" not in header:
            raise MapError(f"{path}: header {header} has no grid_w column")
        column = header.index("grid_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                value = float(fields[column])
            except (IndexError, ValueError):
                value = math.nan
            if not math.isfinite(value) or value < 0:
                raise MapError(f"{path}:{number}: cannot read grid_w of {fields}")
            watts += value
    if watts <= 0:
        raise MapError(f"{path}: no power in column grid_w")
    return 1e3 * watts


# --------------------------------------------------------------------------
# Estimate picture
# --------------------------------------------------------------------------

def colour(share):
    """Blue for no drop, through green and yellow, to red at the top of the scale."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels, text=None):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in (text or {}).items():
            out.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace")))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw(path, die, macros, voltages, spread, text):
    """Each pixel shows the mean VDD drop plus the mean VSS rise of the points
    within spread um along its row, so sparse tap points still fill the rows."""
    width = round((die[2] - die[0]) * SCALE)
    height = round((die[3] - die[1]) * SCALE)

    def pixel(x, y):
        return round((x - die[0]) * SCALE), height - 1 - round((y - die[1]) * SCALE)

    reach = round(spread * SCALE)
    total = [[None] * width for _ in range(height)]
    for rows in voltages.values():
        sums = [[0.0] * width for _ in range(height)]
        counts = [[0] * width for _ in range(height)]
        for _, x, y, drop in rows:
            column, row = pixel(x, y)
            for r in (row - 1, row, row + 1):
                if not 0 <= r < height:
                    continue
                for c in range(max(column - reach, 0), min(column + reach, width - 1) + 1):
                    sums[r][c] += drop
                    counts[r][c] += 1
        for r in range(height):
            for c in range(width):
                if counts[r][c]:
                    total[r][c] = (total[r][c] or 0.0) + sums[r][c] / counts[r][c]
    top = max((value for line in total for value in line if value is not None), default=0.0)
    if top <= 0.0:
        raise MapError("no drop anywhere on the die")

    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            if total[r][c] is not None:
                pixels[r][c] = colour(total[r][c] / top)

    def put(c, r, value):
        if 0 <= c < width and 0 <= r < height:
            pixels[r][c] = value

    for x0, y0, x1, y1 in macros:
        c0, r1 = pixel(x0, y0)
        c1, r0 = pixel(x1, y1)
        for c in range(c0, c1 + 1):
            put(c, r0, (0, 0, 0))
            put(c, r1, (0, 0, 0))
        for r in range(r0, r1 + 1):
            put(c0, r, (0, 0, 0))
            put(c1, r, (0, 0, 0))

    write_png(path, width, height, pixels, text)
    return top


# --------------------------------------------------------------------------
# Rail maps
# --------------------------------------------------------------------------

def interpreter():
    """The stand-alone interpreter of the Python that runs this script, for pip."""
    return Path(sys.prefix) / "bin" / f"python{sys.version_info.major}.{sys.version_info.minor}"


def plotting():
    try:
        import matplotlib
    except ImportError:
        raise MapError(f"matplotlib is missing from the Python that runs this script (Python "
                       f"{sys.version.split()[0]}, {sys.prefix}); the maps need it, install it with: "
                       f"make tools") from None
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot

    return matplotlib, pyplot


def draw_rail(path, net, rows, die, macros, bumps, heading):
    """The colour of a tile is the worst drop of the supply pins inside it."""
    import numpy

    matplotlib, pyplot = plotting()
    kind = "rise" if is_ground(net) else "drop"
    limit_mv = 10 * LIMIT_PCT * SUPPLY
    instance, worst_x, worst_y, worst = max(rows, key=lambda row: row[3])
    top_mv = max(limit_mv, 1e3 * worst)

    columns = int(numpy.ceil((die[2] - die[0]) / TILE))
    lines = int(numpy.ceil((die[3] - die[1]) / TILE))
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    drops = 1e3 * numpy.array([row[3] for row in rows])
    column = numpy.clip(((xs - die[0]) / TILE).astype(int), 0, columns - 1)
    line = numpy.clip(((ys - die[1]) / TILE).astype(int), 0, lines - 1)
    tiles = numpy.full((lines, columns), -numpy.inf)
    numpy.maximum.at(tiles, (line, column), drops)
    tiles = numpy.ma.masked_invalid(tiles)

    figure, axes = pyplot.subplots(figsize=(13, 7.4), dpi=140)
    palette = matplotlib.colormaps["turbo"].with_extremes(bad="#e6e6e6")
    image = axes.imshow(tiles, origin="lower", extent=(die[0], die[0] + columns * TILE, die[1], die[1] + lines * TILE),
                        cmap=palette, vmin=0.0, vmax=top_mv, interpolation="nearest")
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")

    # Outlines
    axes.add_patch(matplotlib.patches.Rectangle(die[:2], die[2] - die[0], die[3] - die[1],
                                                fill=False, edgecolor="black", linewidth=1.6))
    for x0, y0, x1, y1 in macros:
        axes.add_patch(matplotlib.patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black",
                                                    linewidth=1.2, hatch="//"))

    # Bumps and worst point
    bump_x, bump_y, layers = zip(*bumps)
    axes.scatter(bump_x, bump_y, s=22, marker="o", facecolor="white", edgecolor="black", linewidth=0.9, zorder=3,
                 label=f"{net} bump points ({len(bumps)}, on {' and '.join(sorted(set(layers)))})")
    axes.scatter([worst_x], [worst_y], s=260, marker="X", facecolor="white", edgecolor="black", linewidth=1.4,
                 zorder=4, label=f"worst {net} {kind}")
    toward_x = 1 if worst_x < (die[0] + die[2]) / 2 else -1
    toward_y = 1 if worst_y < (die[1] + die[3]) / 2 else -1
    name = instance.replace("\\", "") or "no instance named"
    axes.annotate(f"worst {1e3 * worst:.2f} mV ({100 * worst / SUPPLY:.2f}%)\n{name}",
                  xy=(worst_x, worst_y), xytext=(worst_x + toward_x * 22, worst_y + toward_y * 18),
                  fontsize=10, ha="left" if toward_x > 0 else "right", va="center", zorder=5,
                  bbox={"boxstyle": "round", "facecolor": "white", "edgecolor": "black"},
                  arrowprops={"arrowstyle": "->", "color": "black", "linewidth": 1.2})
    axes.plot([], [], color="black", linewidth=1.2, label="die and macro outlines (macros hatched)")
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=3, fontsize=9, frameon=False)

    # Scale in mV and in percent of the supply
    scale = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.07)
    scale.set_label(f"{net} {kind}, worst pin of each {TILE:g} um tile (mV)")
    percent = scale.ax.secondary_yaxis("left", functions=(lambda mv: mv / (10 * SUPPLY), lambda pct: pct * 10 * SUPPLY))
    percent.set_ylabel(f"% of {SUPPLY} V")
    if top_mv > limit_mv:
        scale.ax.axhline(limit_mv, color="black", linewidth=2)
        reach = f"the worst point, over the limit of {LIMIT_PCT}% (black line)"
    else:
        reach = f"the limit of {LIMIT_PCT}% of {SUPPLY} V"

    rail = f"{net} rail, {'ground rise' if is_ground(net) else 'supply drop'}"
    title = f"{heading}\n{rail}, scale up to {reach}"
    axes.set_title(title, fontsize=12)
    figure.savefig(path, bbox_inches="tight",
                   metadata={"Title": title.replace("\n", ", "), "Software": "flow/scripts/ir_map.py with matplotlib"})
    pyplot.close(figure)
    return instance, worst_x, worst_y, worst


# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

def estimate_map(folder):
    folder = Path(folder)
    die, macros = read_outline(folder / "outline.txt")
    voltages = {net: read_voltages(folder / f"{net}.voltage.csv", net) for net in ("VDD", "VSS")}
    top = draw(folder / "ir_drop.png", die, macros, voltages, 12.5, {"Title": "estimated-load IR drop"})
    print(f"ir_map: {folder / 'ir_drop.png'}, red is {1e3 * top:.2f} mV ({100 * top / SUPPLY:.2f}% of {SUPPLY} V) "
          "of VDD drop and VSS rise together")


def map_path(pattern, net):
    """PATTERN with {rail} replaced by the net, or the net added to its stem."""
    if "{rail}" in pattern:
        return Path(pattern.replace("{rail}", net))
    path = Path(pattern)
    return path.with_name(f"{path.stem}_{net}{path.suffix}")


def run_map(arguments):
    folder = Path(arguments.voltages)
    files = sorted(folder.glob("*.voltage.csv"))
    nets = [path.name[: -len(".voltage.csv")] for path in files]
    for stale in [Path(arguments.summary)] + [map_path(arguments.out, net) for net in nets]:
        stale.unlink(missing_ok=True)
    if not any(is_ground(net) for net in nets) or all(is_ground(net) for net in nets):
        raise MapError(f"{folder}: needs the voltage files of a supply and a ground net, found {nets or 'none'}")

    plotting()
    voltages = {net: read_voltages(path, net) for net, path in zip(nets, files)}
    bumps = {net: read_bumps(arguments.bumps, net) for net in nets}
    if arguments.outline:
        die, macros = read_outline(arguments.outline)
    else:
        die, macros = database_outline(arguments.odb)
    if not macros:
        raise MapError("no macro in the outline")
    power = f"{read_power(arguments.power_from):.2f} mW" if arguments.power_from else "power not given"
    note = arguments.note
    if arguments.note_file:
        if not Path(arguments.note_file).is_file():
            raise MapError(f"{arguments.note_file}: no such note file")
        note = Path(arguments.note_file).read_text().strip()

    heading = arguments.label + (f", {arguments.workload} workload" if arguments.workload else "") + f", {power}"
    parts, places, maps = [], [], []
    out_dir = map_path(arguments.out, nets[0]).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    for net, rows in voltages.items():
        kind = "rise" if is_ground(net) else "drop"
        path = map_path(arguments.out, net)
        instance, x, y, drop = draw_rail(path, net, rows, die, macros, bumps[net], heading)
        parts.append(f"{net} {kind} {1e3 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}% of {SUPPLY} V) "
                     f"at ({x:.2f}, {y:.2f}) um")
        places.append(f"{net} worst point: {instance or 'no instance named'}")
        maps.append(f"map {path}: {net} {kind} with {len(bumps[net])} bump points of {arguments.bumps}")

    limit = f"limit {LIMIT_PCT}% at the virus power (3% at 1.25 times)"
    lines = [f"{heading}: worst " + ", ".join(parts) + ", " + limit]
    if note:
        lines.append(note)
    lines += places + maps
    summary = "\n".join(lines)
    Path(arguments.summary).write_text(summary + "\n")
    print(summary)


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--check":
        matplotlib, _ = plotting()
        print(f"ir_map: matplotlib {matplotlib.__version__} in Python {sys.version.split()[0]}")
        return
    if len(sys.argv) == 2 and sys.argv[1] == "--python":
        print(interpreter())
        return
    if len(sys.argv) == 2 and not sys.argv[1].startswith("-"):
        estimate_map(sys.argv[1])
        return
    parser = argparse.ArgumentParser(prog="ir_map.py")
    parser.add_argument("--voltages", required=True, help="folder of NET.voltage.csv files")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database of the die and macros")
    source.add_argument("--outline", help="outline.txt of ir_estimate.tcl")
    parser.add_argument("--out", required=True, help="PNG name a rail, {rail} standing for the net")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--label", required=True, help="which run made the voltages")
    parser.add_argument("--workload", default="")
    parser.add_argument("--power-from", help="report.json of sign-off or instances.tsv of ir_sustained.tcl")
    parser.add_argument("--bumps", default="signoff/rsj_bumps.toml", help="TOML with the power.sources table")
    notes = parser.add_mutually_exclusive_group()
    notes.add_argument("--note", default="")
    notes.add_argument("--note-file")
    run_map(parser.parse_args())


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"ir_map: ERROR {error}", file=sys.stderr)
        sys.exit(1)
