#!/usr/bin/env python3
"""Wire and vias that release 1.3 added and took away, by layer.

Compares the wiring of the changed nets in release 1.2's and release 1.3's
final DEFs, element by element, and checks that no other net's wiring moved.
"""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"wire_layers.py: {message}")


def read(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        start = statement.find("+ ROUTED")
        wiring = statement[start + 8:] if start >= 0 else ""
        elements = [" ".join(e.split()) for e in re.split(r"\s+NEW\s+", " " + wiring.strip()) if e.strip()]
        nets[match.group(1)] = (" ".join(statement[:start].split()) if start >= 0 else " ".join(statement.split()),
                                collections.Counter(elements))
    return scale, nets


def measure(element, scale):
    words = element.replace("(", " ").replace(")", " ").split()
    layer = words[0]
    points = []
    x = y = None
    rest = words[1:]
    while len(rest) >= 2 and re.fullmatch(r"-?\d+|\*", rest[0]) and re.fullmatch(r"-?\d+|\*", rest[1]):
        x = x if rest[0] == "*" else int(rest[0])
        y = y if rest[1] == "*" else int(rest[1])
        points.append((x, y))
        rest = rest[2:]
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / scale
    via = rest[0] if len(rest) == 1 else None
    return layer, length, via


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    scale, before = read(args.before)
    _, after = read(args.after)
    changed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    moved = [name for name in before if name not in changed and before[name] != after.get(name)]
    if moved:
        fail(f"{len(moved)} other nets changed, the first {moved[0]}")
    added = collections.defaultdict(float)
    removed = collections.defaultdict(float)
    vias_added = collections.Counter()
    vias_removed = collections.Counter()
    for name in sorted(changed):
        old = before.get(name, ("", collections.Counter()))[1]
        new = after.get(name, ("", collections.Counter()))[1]
        for elements, wire, vias in ((new - old, added, vias_added), (old - new, removed, vias_removed)):
            for element, count in elements.items():
                layer, length, via = measure(element, scale)
                wire[layer] += length * count
                if via:
                    vias[via] += count
    print(f"changed nets: {len(changed)}; every other net's wiring is release 1.2's")
    print(f"{'layer':<6} {'added um':>9} {'removed um':>11}")
    for layer in sorted(set(added) | set(removed), key=lambda name: int(name[1:])):
        print(f"{layer:<6} {added[layer]:9.1f} {removed[layer]:11.1f}")
    print(f"{'all':<6} {sum(added.values()):9.1f} {sum(removed.values()):11.1f}")
    print(f"{'via':<6} {'added':>9} {'removed':>11}")
    for via in sorted(set(vias_added) | set(vias_removed)):
        print(f"{via:<6} {vias_added[via]:9d} {vias_removed[via]:11d}")


if __name__ == "__main__":
    main()
