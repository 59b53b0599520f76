#!/usr/bin/env python3
"""Sites to avoid after a try at routing the spares' tie nets.

Reads the log of laypnr's tie-net session (route_ties.tcl) and its violation
report (detailed_route -output_drc). A spare whose pins had no access point
(DRT-0073, DRT-0074), a spare named in a violation (inst:spare_...), and for a
violation of a tie net (net:spare_cNN_tie_lo) the spare of that cluster nearest
to it, are printed as avoid lines, x y master, from the plan's placement.
Exits 1 if the try failed but no spare can be blamed, so that the loop in
tools/eco.mk stops instead of repeating the same plan.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--placement", required=True)
    args = parser.parse_args()

    placed = {}
    for line in open(args.placement):
        if line.startswith("#") or not line.strip():
            continue
        cluster, name, master, x, y, orient = line.rstrip("\n").split("\t")
        placed[name] = (int(cluster), master, int(x), int(y))

    blamed = set()
    log = open(args.log).read() if os.path.exists(args.log) else ""
    for name in re.findall(r"No access point for (spare_[^/\s]+)/", log):
        blamed.add(name)

    violations = 0
    if os.path.exists(args.drc):
        text = open(args.drc).read()
        for block in re.finditer(r"violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)"
                                 r" - \(\s*([-\d.]+),\s*([-\d.]+)\)", text):
            violations += 1
            sources = block.group(1).split()
            x = (float(block.group(2)) + float(block.group(4))) / 2 * 1000
            y = (float(block.group(3)) + float(block.group(5))) / 2 * 1000
            for source in sources:
                if source.startswith("inst:spare_"):
                    blamed.add(source[len("inst:"):])
                match = re.match(r"net:spare_c(\d+)_tie_lo$", source)
                if match:
                    cluster = int(match.group(1))
                    members = [n for n, v in placed.items() if v[0] == cluster]
                    if members:
                        blamed.add(min(members, key=lambda n: abs(placed[n][2] - x) + abs(placed[n][3] - y)))
        if violations == 0 and text.strip():
            sys.exit("spares_feedback.py: the violation report could not be read")

    unknown = sorted(name for name in blamed if name not in placed)
    if unknown:
        sys.exit(f"spares_feedback.py: not in the placement: {' '.join(unknown)}")
    if not blamed:
        sys.exit("spares_feedback.py: the try failed, and no spare is to blame")
    for name in sorted(blamed):
        cluster, master, x, y = placed[name]
        print(f"{x} {y} {master}")
    print(f"spares_feedback.py: {len(blamed)} spares moved, {violations} violations read", file=sys.stderr)


if __name__ == "__main__":
    main()
