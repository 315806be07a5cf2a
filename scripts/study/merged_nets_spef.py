#!/usr/bin/env python3
# ==========================================================================
# merged_nets_spef.py: an extraction with placement estimates on some nets
# ==========================================================================
"""Study script of record R14, section 2.3; not part of the flow.

Run as: merged_nets_spef.py PINS NETLIST BASE_NETLIST EXTRACTED ESTIMATED OUT

PINS is the session's pin file (merged_nets_pass.patch); its nets, and the
nets of the hold buffers that NETLIST has and BASE_NETLIST lacks, are the
changed nets. OUT is EXTRACTED (a name-mapped SPEF in pF and ohm) without
the changed nets' D_NET sections, followed by those sections of ESTIMATED
(estimate_spef.tcl, in fF and kohm), converted.
"""

import re
import sys


def hold_buffers(netlist):
    return set(re.findall(r"^\s*\w+\s+(hold\d+)\s*\(", open(netlist).read(), re.M))


def main():
    pins, netlist, base, extracted, estimated, out = sys.argv[1:7]
    nets = {line.split("\t")[1] for line in open(pins) if "\t" in line}
    new = hold_buffers(netlist) - hold_buffers(base)
    for match in re.finditer(r"BUFx\w+\s+(hold\d+)\s*\((.*?)\);", open(netlist).read(), re.S):
        if match.group(1) in new:
            for net in re.findall(r"\.\w+\(([^()]*?)\)", match.group(2)):
                nets.add(net.strip().lstrip("\\").strip())

    blocks = {}
    current = None
    section = None
    for line in open(estimated):
        if line.startswith("*D_NET"):
            fields = line.split()
            current = fields[1].replace("\\", "")
            lines = [f"*D_NET {fields[1]} {float(fields[2]) / 1000.0:g}\n"]
            section = None
            continue
        if current is None:
            continue
        if line.startswith(("*CONN", "*CAP", "*RES")):
            section = line[1:4]
            lines.append(line)
            continue
        if line.startswith("*END"):
            lines.append(line)
            if current in nets:
                blocks[current] = "".join(lines)
            current = None
            continue
        fields = line.split()
        if section == "CAP" and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) / 1000.0:g}"
            lines.append(" ".join(fields) + "\n")
        elif section == "RES" and len(fields) == 4:
            fields[-1] = f"{float(fields[-1]) * 1000.0:g}"
            lines.append(" ".join(fields) + "\n")
        else:
            lines.append(line)

    mapped = set()
    dropped = 0
    skip = False
    in_map = False
    with open(out, "w") as stream:
        for line in open(extracted):
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in nets:
                    mapped.add(index)
            elif line.startswith("*D_NET"):
                in_map = False
                skip = line.split()[1] in mapped
                dropped += skip
            if not skip:
                stream.write(line)
            if line.startswith("*END"):
                skip = False
        stream.write("\n")
        for block in blocks.values():
            stream.write(block + "\n")
    print(f"{len(nets)} changed nets, {dropped} extracted sections dropped, {len(blocks)} estimated sections added")


if __name__ == "__main__":
    main()
