# ==========================================================================
# ir_map.py: picture and summary of the static IR drop
# ==========================================================================
"""Draws VDD drop plus VSS rise over the die as a PNG, with the macros outlined.

Run as: python3 flow/scripts/ir_map.py FOLDER, where FOLDER holds outline.txt
and the two voltage files of ir_estimate.tcl. Writes FOLDER/ir_drop.png.

Or, for the voltage files of the sign-off ir check or of ir_sustained.tcl:

    openroad -python -exit flow/scripts/ir_map.py --voltages DIR --odb DATABASE \\
        --out PNG --summary TEXT --label "WHICH RUN" [--note "MORE"]

which reads every DIR/NET.voltage.csv, takes the die and macros from the
database, marks the worst point of each rail, and writes a summary.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SCALE     = 3          # pixels per um
SUPPLY    = 0.7
LIMIT_PCT = 2.4
COLUMNS   = ("X location", "Y location", "Voltage")


class MapError(Exception):
    pass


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


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

def draw(path, die, macros, voltages, spread, worst_points, text):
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

    # Worst points: a plus for a supply, a cross for a ground, white on black
    for net, (x, y) in worst_points.items():
        column, row = pixel(x, y)
        arms = [(step, 0) for step in range(-7, 8)] + [(0, step) for step in range(-7, 8)]
        if is_ground(net):
            arms = [(step, step) for step in range(-6, 7)] + [(step, -step) for step in range(-6, 7)]
        for dx, dy in arms:
            for ex in (-1, 0, 1):
                for ey in (-1, 0, 1):
                    put(column + dx + ex, row + dy + ey, (0, 0, 0))
        for dx, dy in arms:
            put(column + dx, row + dy, (255, 255, 255))

    write_png(path, width, height, pixels, text)
    return top


# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

def estimate_map(folder):
    folder = Path(folder)
    die, macros = read_outline(folder / "outline.txt")
    voltages = {net: read_voltages(folder / f"{net}.voltage.csv", net) for net in ("VDD", "VSS")}
    top = draw(folder / "ir_drop.png", die, macros, voltages, 12.5, {}, {"Title": "estimated-load IR drop"})
    print(f"ir_map: {folder / 'ir_drop.png'}, red is {1e3 * top:.2f} mV ({100 * top / SUPPLY:.2f}% of {SUPPLY} V) "
          "of VDD drop and VSS rise together")


def run_map(arguments):
    out = Path(arguments.out)
    for stale in (out, Path(arguments.summary)):
        stale.unlink(missing_ok=True)

    folder = Path(arguments.voltages)
    files = sorted(folder.glob("*.voltage.csv"))
    nets = [path.name[: -len(".voltage.csv")] for path in files]
    if not any(is_ground(net) for net in nets) or all(is_ground(net) for net in nets):
        raise MapError(f"{folder}: needs the voltage files of a supply and a ground net, found {nets or 'none'}")
    voltages = {net: read_voltages(path, net) for net, path in zip(nets, files)}

    if arguments.outline:
        die, macros = read_outline(arguments.outline)
    else:
        die, macros = database_outline(arguments.odb)
    if not macros:
        raise MapError("no macro in the outline")

    worst_points = {}
    parts, places = [], []
    for net, rows in voltages.items():
        instance, x, y, drop = max(rows, key=lambda row: row[3])
        worst_points[net] = (x, y)
        kind = "rise" if is_ground(net) else "drop"
        parts.append(f"{net} {kind} {1e3 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}% of {SUPPLY} V) "
                     f"at ({x:.2f}, {y:.2f}) um")
        places.append(f"{net} worst point: {instance or 'no instance named'}")
    limit = f"limit {LIMIT_PCT}% at the virus power (3% at 1.25 times)"
    lines = [f"{arguments.label}: worst " + ", ".join(parts) + ", " + limit]
    if arguments.note:
        lines.append(arguments.note)
    lines += places
    summary = "\n".join(lines)

    out.parent.mkdir(parents=True, exist_ok=True)
    top = draw(out, die, macros, voltages, arguments.spread, worst_points,
               {"Title": arguments.label, "Description": summary})
    summary += (f"\nmap {out}: red is {1e3 * top:.2f} mV of VDD drop and VSS rise together, "
                "+ marks the VDD worst point and x the VSS worst point")
    Path(arguments.summary).write_text(summary + "\n")
    print(summary)


def main():
    if len(sys.argv) == 2 and not sys.argv[1].startswith("-"):
        estimate_map(sys.argv[1])
        return
    parser = argparse.ArgumentParser(prog="ir_map.py")
    parser.add_argument("--voltages", required=True, help="folder of NET.voltage.csv files")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database of the die and macros")
    source.add_argument("--outline", help="outline.txt of ir_estimate.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--label", required=True, help="which run made the voltages")
    parser.add_argument("--note", default="")
    parser.add_argument("--spread", type=float, default=1.5, help="um along a row that one point colours")
    run_map(parser.parse_args())


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"ir_map: ERROR {error}", file=sys.stderr)
        sys.exit(1)
