# ==========================================================================
# ir_map.py: picture of the estimated IR drop
# ==========================================================================
"""Draws VDD drop plus VSS rise at each tap as a PNG, with the macros outlined.

Run as: python3 flow/scripts/ir_map.py FOLDER, where FOLDER holds outline.txt
and the two voltage files of ir_estimate.tcl. Writes FOLDER/ir_drop.png.
"""

import csv
import struct
import sys
import zlib
from pathlib import Path

SCALE = 3          # pixels per um
SUPPLY = 0.7


def colour(share):
    """Blue for no drop, through green and yellow, to red at the top of the scale."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(folder):
    folder = Path(folder)
    die, macros = None, []
    for line in (folder / "outline.txt").read_text().splitlines():
        kind, *values = line.split()
        box = tuple(float(value) for value in values)
        if kind == "die":
            die = box
        else:
            macros.append(box)

    drops = {}
    for net in ("VDD", "VSS"):
        with open(folder / f"{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream, skipinitialspace=True):
                volts = float(row["Voltage"])
                drop = SUPPLY - volts if net == "VDD" else volts
                key = (float(row["X location"]), float(row["Y location"]))
                drops[key] = drops.get(key, 0.0) + drop
    top = max(drops.values())

    width = round((die[2] - die[0]) * SCALE)
    height = round((die[3] - die[1]) * SCALE)
    total = [[0.0] * width for _ in range(height)]
    count = [[0] * width for _ in range(height)]
    for (x, y), drop in drops.items():
        column = round((x - die[0]) * SCALE)
        row = height - 1 - round((y - die[1]) * SCALE)
        for dx in range(-round(12.5 * SCALE), round(12.5 * SCALE) + 1):
            for dy in (-1, 0, 1):
                c, r = column + dx, row + dy
                if 0 <= c < width and 0 <= r < height:
                    total[r][c] += drop
                    count[r][c] += 1

    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            if count[r][c]:
                pixels[r][c] = colour(total[r][c] / count[r][c] / top)
    for x0, y0, x1, y1 in macros:
        c0, c1 = round((x0 - die[0]) * SCALE), round((x1 - die[0]) * SCALE)
        r1, r0 = height - 1 - round((y0 - die[1]) * SCALE), height - 1 - round((y1 - die[1]) * SCALE)
        for c in range(max(c0, 0), min(c1, width - 1) + 1):
            for r in (r0, r1):
                if 0 <= r < height:
                    pixels[r][c] = (0, 0, 0)
        for r in range(max(r0, 0), min(r1, height - 1) + 1):
            for c in (c0, c1):
                if 0 <= c < width:
                    pixels[r][c] = (0, 0, 0)

    write_png(folder / "ir_drop.png", width, height, pixels)
    print(f"ir_map: {folder / 'ir_drop.png'}, red is {1e3 * top:.2f} mV ({100 * top / SUPPLY:.2f}% of {SUPPLY} V) of VDD drop and VSS rise together")


if __name__ == "__main__":
    main(sys.argv[1])
