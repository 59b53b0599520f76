#!/usr/bin/env python3
"""Name the spares to blame for the violations that the fix's routing left.

For each violation of the router's report, the spare in use nearest to it
whose pins are on one of the violation's nets goes on the avoid list, so that
the next mapping takes another spare for that cell.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"feedback.py: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drc", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the edited layout")
    parser.add_argument("--in-use", required=True)
    args = parser.parse_args()

    used = {line.strip() for line in open(args.in_use) if line.strip() and not line.startswith("#")}
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"- (spare_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        if name in used:
            places[name] = (int(x) / scale, int(y) / scale)
    nets = {}
    section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S).group(1)
    for statement in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            nets[match.group(1)] = {cell for cell, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])}

    report = open(args.drc).read()
    violations = re.findall(r"srcs:([^\n]*)\n\s*bbox = \( ?(-?[\d.]+), (-?[\d.]+) ?\) - \( ?(-?[\d.]+), (-?[\d.]+) ?\)", report)
    if report.strip() and not violations:
        fail(f"no violation read from {args.drc}")
    blamed = set()
    for sources, x0, y0, x1, y1 in violations:
        centre = ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        names = re.findall(r"net:(\S+)", sources)
        suspects = [cell for cell in places if any(cell in nets.get(net, ()) for net in names)] or list(places)
        blamed.add(min(suspects, key=lambda cell: abs(places[cell][0] - centre[0]) + abs(places[cell][1] - centre[1])))
    for name in sorted(blamed):
        print(name)


if __name__ == "__main__":
    main()
