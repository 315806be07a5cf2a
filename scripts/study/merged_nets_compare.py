#!/usr/bin/env python3
# ==========================================================================
# merged_nets_compare.py: session and estimate arrivals against extraction
# ==========================================================================
"""Study script of record R14, section 2.3; not part of the flow.

Run as: merged_nets_compare.py REFERENCE NAME=FILE ...
Each file is a pin file of merged_nets_pass.patch or merged_nets_arrivals.tcl
(label, net, pin, driver, driver arrival, pin arrival, hold slack). Prints,
for the pins that every file times, the quantiles of each file's arrival
less the reference's, in ps, and the hold slack of the pins that fail on
the reference.
"""

import sys


def load(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7 or fields[5] == "":
            continue
        slack = None if fields[6] in ("", "INF") else float(fields[6])
        rows[fields[2]] = (float(fields[5]), slack)
    return rows


def main():
    reference = load(sys.argv[1])
    others = [(arg.split("=", 1)[0], load(arg.split("=", 1)[1])) for arg in sys.argv[2:]]
    pins = [pin for pin in reference if all(pin in rows for _, rows in others)]
    print(f"{len(pins)} pins timed in every file")
    for name, rows in others:
        values = sorted(rows[pin][0] - reference[pin][0] for pin in pins)
        n = len(values)
        marks = [values[0]] + [values[int(n * q)] for q in (0.01, 0.05, 0.5, 0.95, 0.99)] + [values[-1]]
        print(f"{name:12} min/1/5/50/95/99%/max " + " ".join(f"{v:.1f}" for v in marks)
              + f"; later by over 3 ps: {sum(1 for v in values if v > 3)}")
    failing = [pin for pin in pins if reference[pin][1] is not None and reference[pin][1] < 0]
    print(f"{len(failing)} pins fail hold on the reference")
    for name, rows in others:
        slacks = [rows[pin][1] for pin in failing if rows[pin][1] is not None]
        print(f"{name:12} their slack {min(slacks):.1f} to {max(slacks):.1f} ps")


if __name__ == "__main__":
    main()
