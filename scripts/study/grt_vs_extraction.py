#!/usr/bin/env python3
# ==========================================================================
# grt_vs_extraction.py: where global-route parasitics and the extraction
# part on clock arrivals and near-critical paths
# ==========================================================================
"""One-off study (run record R14, section 4.6.5).

Run as: scripts/study/grt_vs_extraction.py DIR
DIR holds grt_clocks.tsv, rcx_clocks.tsv, grt_ends.tsv and rcx_ends.tsv
from scripts/study/grt_vs_extraction.tcl. All differences are extraction
less global route, in ps. For each endpoint the change of its slack is
split into the change of its capture clock, of its launch clock and, as
the rest, of its data path. Exits with 1 if a file is missing or a row
cannot be read.
"""

import csv
import os
import statistics
import sys


def read(path, key):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[key(row)] = row
    if not rows:
        sys.exit(f"grt_vs_extraction: {path} has no rows")
    return rows


def clock_pin(pin, clocks):
    """Clock pin of the instance of a data pin or a clock pin itself."""
    if pin in clocks:
        return pin
    inst = pin.rsplit("/", 1)[0]
    for name in ("CLK", "clk", "wclk", "rclk"):
        if f"{inst}/{name}" in clocks:
            return f"{inst}/{name}"
    return None


def summary(label, values):
    values = sorted(values)
    n = len(values)
    pick = lambda q: values[min(n - 1, int(q * n))]
    print(f"{label:44s} n {n:6d}  mean {statistics.mean(values):7.2f}  "
          f"p5 {pick(0.05):7.2f}  median {pick(0.5):7.2f}  p95 {pick(0.95):7.2f}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    clocks = {}
    for view in ("grt", "rcx"):
        clocks[view] = read(os.path.join(folder, f"{view}_clocks.tsv"), lambda r: r["pin"])
    common = sorted(set(clocks["grt"]) & set(clocks["rcx"]))
    print(f"clock pins: {len(common)} in both views")
    for column, label in (("late_ss_ps", "clock arrival, late at SS"), ("early_ff_ps", "clock arrival, early at FF")):
        summary(label + ", grt", [float(clocks["grt"][p][column]) for p in common])
        summary(label + ", extraction less grt",
                [float(clocks["rcx"][p][column]) - float(clocks["grt"][p][column]) for p in common])

    ends = {}
    for view in ("grt", "rcx"):
        ends[view] = read(os.path.join(folder, f"{view}_ends.tsv"), lambda r: (r["check"], r["endpoint"]))
    for check, column in (("hold", "early_ff_ps"), ("setup", "late_ss_ps")):
        keys = [k for k in ends["rcx"] if k[0] == check and k in ends["grt"]]
        keys.sort(key=lambda k: float(ends["rcx"][k]["slack_ps"]))
        print(f"\n{check}: {len(keys)} endpoints under 30 ps in both views")
        for top in (20, 200, len(keys)):
            chosen = keys[:top]
            d_slack, d_capture, d_launch, d_data = [], [], [], []
            for key in chosen:
                g, r = ends["grt"][key], ends["rcx"][key]
                capture = clock_pin(key[1], clocks["rcx"])
                launch = clock_pin(r["startpoint"], clocks["rcx"])
                if capture is None or capture not in clocks["grt"]:
                    continue
                dc = float(clocks["rcx"][capture][column]) - float(clocks["grt"][capture][column])
                dl = 0.0
                if launch is not None and launch in clocks["grt"]:
                    dl = float(clocks["rcx"][launch][column]) - float(clocks["grt"][launch][column])
                ds = float(r["slack_ps"]) - float(g["slack_ps"])
                # hold slack = launch + data - capture; setup slack = capture - launch - data
                dd = ds - dl + dc if check == "hold" else -(ds - dc + dl)
                d_slack.append(ds)
                d_capture.append(dc)
                d_launch.append(dl)
                d_data.append(dd)
            if not d_slack:
                continue
            print(f"  worst {len(d_slack):6d} by extraction: slack {statistics.mean(d_slack):7.2f}  "
                  f"capture clock {statistics.mean(d_capture):7.2f}  launch clock {statistics.mean(d_launch):7.2f}  "
                  f"data {statistics.mean(d_data):7.2f}  (means)")
        print(f"  the 12 worst by extraction: extraction, grt slack, endpoint")
        for key in keys[:12]:
            print(f"    {float(ends['rcx'][key]['slack_ps']):7.2f} {float(ends['grt'][key]['slack_ps']):7.2f}  {key[1]}")


if __name__ == "__main__":
    main()
