# ==========================================================================
# stage_times.py: wall time and peak memory of each flow stage
# ==========================================================================
"""Reads the logs of a build and prints one row a stage of make signoff.

    python3 scripts/stage_times.py [--build build] [--rst]

Flow steps are read from the last line of each ORFS log ("Elapsed time ...
Peak memory ..."), the ECO passes from their "eco: done in" line, and the
sign-off lanes from the "signoff-step time" lines of make signoff. A log
that is missing or holds no such line stops the script with an error.
"""

import argparse
import datetime
import re
import sys
from pathlib import Path

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")
ECO     = re.compile(r"^eco: done in ([\d.]+) min, peak memory ([\d.]+) GB")
STEP    = re.compile(r"^signoff-step time: ([\d.]+) s, peak (\d+) KB")

STAGES = [
    ("synthesis",     "base", ["1_1_yosys_canonicalize", "1_2_yosys"]),
    ("floorplan",     "base", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("placement",     "base", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("clock tree",    "base", ["4_1_cts"]),
    ("global route",  "base", ["5_1_grt"]),
    ("detailed route", "base", ["5_2_route"]),
    ("fill",          "base", ["5_3_fillcell"]),
    ("ECO pass",      "eco", ["6_0_eco"]),
    ("ECO GDS",       "eco", ["6_1_merge"]),
]
LANES = ["views", "run", "model", "own"]


class TimesError(Exception):
    pass


def read_log(path):
    """Seconds, peak KB and end time of one step log."""
    if not path.is_file():
        raise TimesError(f"{path} does not exist")
    text = path.read_text(errors="replace")
    end = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    for line in reversed(text.splitlines()):
        found = ELAPSED.search(line)
        if found:
            hours, minutes, seconds, peak = found.groups()
            total = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            return total, int(peak), end
        found = ECO.search(line)
        if found:
            return float(found.group(1)) * 60, float(found.group(2)) * 1024 * 1024, end
    raise TimesError(f"{path} has no elapsed-time line")


def stage_rows(build):
    logs = build / "flow" / "logs" / "asap7" / "rsj"
    rows = []
    for name, variant, steps in STAGES:
        seconds = 0.0
        peak = 0
        first = last = None
        for step in steps:
            time, memory, end = read_log(logs / variant / f"{step}.log")
            seconds += time
            peak = max(peak, memory)
            start = end - datetime.timedelta(seconds=time)
            first = start if first is None else min(first, start)
            last = end if last is None else max(last, end)
        rows.append((name, seconds, peak, first, last))
    return rows


def lane_rows(build):
    rows = []
    for lane in LANES:
        path = build / "signoff" / f"make_signoff_{lane}.log"
        if not path.is_file():
            raise TimesError(f"{path} does not exist")
        step = None
        for line in path.read_text(errors="replace").splitlines():
            if line.startswith("== "):
                step = line[3:]
                continue
            found = STEP.match(line)
            if found:
                if step is None:
                    raise TimesError(f"{path}: time line before any step")
                rows.append((f"{lane}: {shorten(step)}", float(found.group(1)), int(found.group(2)), None, None))
                step = None
        if step is not None:
            raise TimesError(f"{path}: step '{step}' has no time line")
    return rows


def shorten(step):
    words = step.split()
    if words[:2] == ["make", "--no-print-directory"] and len(words) > 2:
        return f"make {words[2]}"
    if words[:2] == ["signoff", "run"]:
        return "signoff run"
    if "check_floorplan.py" in step:
        return "check_floorplan.py"
    return " ".join(words[:3])


def clock(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{seconds / 60:.1f} min"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--rst", action="store_true", help="print an RST table")
    options = parser.parse_args()
    try:
        rows = stage_rows(options.build) + lane_rows(options.build)
    except TimesError as error:
        print(f"stage_times: {error}", file=sys.stderr)
        return 1
    header = ("Stage", "Wall time", "Peak memory", "Start (UTC)", "End (UTC)")
    table = []
    for name, seconds, peak, start, end in rows:
        table.append((name, clock(seconds), f"{peak / 1024 / 1024:.1f} GB",
                      start.strftime("%m-%d %H:%M") if start else "-", end.strftime("%m-%d %H:%M") if end else "-"))
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    if options.rst:
        print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule if options.rst else "  ".join("-" * width for width in widths))
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if options.rst:
        print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
