#!/usr/bin/env python3
# ==========================================================================
# hold_causes.py: hold buffers of a routed rsj by what makes each path short
# ==========================================================================
"""Classifies the hold buffers that scripts/hold_causes.tcl wrote out.

Run as: scripts/hold_causes.py FOLDER [--tsv FILE]
FOLDER holds hold_buffers.txt and hold_paths.json of hold_causes.tcl. Each
hold buffer is judged by the worst hold path through its output, and put in
the first class that fits:

  port    the path starts at an input port or ends at an output port
  macro   it starts or ends at a register file macro pin
  scan    it ends at a scan input (SI), the link of a scan chain
  skid    it starts or ends at a skid register (gen_skid), whose clock the
          tree stage feeds early and the ECO makes later by threshold voltage
  skew    the capture clock comes later than the launch clock by at least
          the deficit, so that with equal clocks the path would need no buffer
  short   the rest: the deficit remains with equal clocks, from the hold
          uncertainty and the capture register's hold time against a short
          clock-to-output and data path

The deficit is what the path lacks without its hold buffers: their delay
less the slack. A buffer is spare where the slack exceeds its own delay,
so that the path would still meet hold without it. Exits with 1 if a file
cannot be read in full, or a buffer has no hold path.
"""

import argparse
import collections
import json
import re
import sys

CLASSES = ("port", "macro", "scan", "skid", "skew", "short")
MACRO = "fakeregfile_128x64"
HOLD_PIN = re.compile(r"^(hold\d+)/Y$")


def fail(message):
    print(f"hold_causes: {message}", file=sys.stderr)
    sys.exit(1)


def read_buffers(path):
    buffers = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"cannot read the line '{line.rstrip()}' of {path}")
            buffers.append((fields[0], fields[1], float(fields[2])))
    return buffers


def read_reports(path):
    # OpenSTA's warnings share the stream with the reports
    text = "\n".join(line for line in open(path).read().split("\n")
                     if not line.startswith(("[WARNING", "[INFO")))
    decoder = json.JSONDecoder()
    reports = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            report, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            fail(f"{path} is not a sequence of JSON reports ({error})")
        reports.append(report)
    return reports


def judge(check):
    source = check["source_path"]
    launch_path = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    ps = 1e12
    # The launch clock pin ends the source clock path; a path from an input
    # port has none.
    launch = launch_path[-1] if launch_path and "/" in launch_path[-1].get("pin", "") else None
    start = source[0]
    end = source[-1]
    capture = target[-1] if target else None
    launch_time = launch["arrival"] * ps if launch else 0.0
    capture_time = capture["arrival"] * ps if capture else 0.0
    skew = capture_time - launch_time

    delay = 0.0
    buffers = []
    for previous, point in zip(source, source[1:]):
        match = HOLD_PIN.match(point.get("pin", ""))
        if match and previous.get("instance") == match.group(1):
            delay += (point["arrival"] - previous["arrival"]) * ps
            buffers.append((match.group(1), (point["arrival"] - previous["arrival"]) * ps))
    slack = check["slack"] * ps
    deficit = delay - slack

    start_instance = start.get("instance", "")
    end_instance = end.get("instance", "")
    if launch is None or not end_instance or not capture:
        kind = "port"
    elif start.get("cell") == MACRO or end.get("cell") == MACRO:
        kind = "macro"
    elif end.get("pin", "").endswith("/SI"):
        kind = "scan"
    elif "gen_skid" in start_instance or "gen_skid" in end_instance:
        kind = "skid"
    elif skew >= deficit:
        kind = "skew"
    else:
        kind = "short"
    return {
        "class": kind, "start": start.get("pin", ""), "end": end.get("pin", ""),
        "slack": slack, "delay": delay, "deficit": deficit, "skew": skew,
        "buffers": buffers, "margin": check.get("margin", 0.0) * ps,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--tsv", help="a row a buffer")
    args = parser.parse_args()

    buffers = read_buffers(f"{args.folder}/hold_buffers.txt")
    reports = read_reports(f"{args.folder}/hold_paths.json")
    if len(reports) != len(buffers):
        fail(f"{len(buffers)} buffers but {len(reports)} reports")

    rows = []
    for (name, cell, area), report in zip(buffers, reports):
        checks = report.get("checks") or []
        if not checks:
            fail(f"no hold path through {name}/Y")
        judged = judge(checks[0])
        own = [delay for buffer, delay in judged["buffers"] if buffer == name]
        if not own:
            fail(f"the worst hold path through {name}/Y does not name {name}")
        judged.update(name=name, cell=cell, area=area, own=own[0])
        rows.append(judged)

    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("buffer\tclass\tstartpoint\tendpoint\tslack_ps\tbuffers_on_path\tbuffer_delay_ps"
                         "\town_delay_ps\tdeficit_ps\tskew_ps\n")
            for row in rows:
                stream.write(f"{row['name']}\t{row['class']}\t{row['start']}\t{row['end']}\t{row['slack']:.1f}"
                             f"\t{len(row['buffers'])}\t{row['delay']:.1f}\t{row['own']:.1f}"
                             f"\t{row['deficit']:.1f}\t{row['skew']:.1f}\n")

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    print(f"{len(rows)} hold buffers, worst hold path through each at FF ({args.folder})")
    print(f"{'class':7} {'buffers':>8} {'area/um2':>9} {'endpoints':>10} {'skew/ps':>8} {'deficit/ps':>11} "
          f"{'spare':>6} {'spare>5ps':>10}")
    totals = [0, 0.0, set(), 0, 0]
    for kind in CLASSES:
        group = by_class.get(kind, [])
        ends = {row["end"] for row in group}
        spare = sum(1 for row in group if row["slack"] > row["own"])
        spare5 = sum(1 for row in group if row["slack"] > row["own"] + 5.0)
        area = sum(row["area"] for row in group)
        skew = sum(row["skew"] for row in group) / len(group) if group else 0.0
        deficit = sum(row["deficit"] for row in group) / len(group) if group else 0.0
        print(f"{kind:7} {len(group):8d} {area:9.1f} {len(ends):10d} {skew:8.1f} {deficit:11.1f} {spare:6d} {spare5:10d}")
        totals[0] += len(group)
        totals[1] += area
        totals[2] |= ends
        totals[3] += spare
        totals[4] += spare5
    print(f"{'total':7} {totals[0]:8d} {totals[1]:9.1f} {len(totals[2]):10d} {'':8} {'':11} {totals[3]:6d} {totals[4]:10d}")
    print("skew: mean capture less launch clock arrival; deficit: mean hold buffer delay on the path less its slack;")
    print("spare: slack above the buffer's own delay (spare>5ps: by more than 5 ps)")


if __name__ == "__main__":
    main()
