#!/usr/bin/env python3
"""How far two timing views of the block differ, arc by arc.

Reads two Liberty views written by the flow's view rule for the same ports,
pairs their tables by pin, related pin, timing type, table kind and the
table's place in the pin, and prints how many tables have other breakpoints
and the largest difference between paired values, with its arc. A table
with other breakpoints is read at the first view's breakpoints, linearly. Used for
release 1.2's views against release 1.1's. Stops on views with no arcs or
with arcs that the other lacks.
"""

import argparse
import re
import sys


def load(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[match.group(1)] = [[float(v) for v in index.split(",")]
                                     for index in re.findall(r"index_\d\(\"([^\"]*)\"\)", match.group(2))]
    tables = {}
    for pin in re.finditer(r"\n    pin\(\"([^\"]*)\"\) \{(.*?)\n    \}", text, re.S):
        for number, timing in enumerate(re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S)):
            body = timing.group(1)
            related = re.search(r"related_pin : \"([^\"]*)\"", body)
            kind = re.search(r"timing_type : (\w+)", body)
            if not kind:
                sys.exit(f"liberty_diff.py: an arc of {pin.group(1)} in {path} without a timing type")
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", body, re.S):
                values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(3))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1), table.group(1), number)
                tables[key] = (templates.get(table.group(2)), values)
    if not tables:
        sys.exit(f"liberty_diff.py: no timing tables in {path}")
    return tables


def interpolate(axis, values, x):
    """Linear in one axis, the end segments extended."""
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    t = (x - axis[k]) / (axis[k + 1] - axis[k])
    return values[k] + t * (values[k + 1] - values[k])


def at(index, values, point):
    """A table's value at a point of its axes (one or two)."""
    if not index:
        return values[0]
    if len(index) == 1:
        return interpolate(index[0], values, point[0])
    rows, columns = index
    line = [interpolate(columns, values[r * len(columns):(r + 1) * len(columns)], point[1])
            for r in range(len(rows))]
    return interpolate(rows, line, point[0])


def points(index):
    if not index:
        return [()]
    if len(index) == 1:
        return [(x,) for x in index[0]]
    return [(x, y) for x in index[0] for y in index[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    if set(before) != set(after):
        sys.exit(f"liberty_diff.py: the views hold other arcs ({len(set(before) ^ set(after))} differ)")
    other_index = 0
    largest, worst = 0.0, None
    for key in sorted(before):
        index_a, values_a = before[key]
        index_b, values_b = after[key]
        if index_a != index_b:
            other_index += 1
        # Each table of the first view against the second view's table read
        # at the first one's breakpoints
        if index_a != index_b:
            if index_b and sum(len(axis) for axis in index_b) and \
                    len(values_b) != (len(index_b[0]) * (len(index_b[1]) if len(index_b) > 1 else 1)):
                sys.exit(f"liberty_diff.py: a table that does not fit its template at {key}")
            values_b = [at(index_b, values_b, point) for point in points(index_a)]
        if len(values_a) != len(values_b):
            sys.exit(f"liberty_diff.py: table sizes differ at {key}")
        difference = max(abs(a - b) for a, b in zip(values_a, values_b))
        if difference > largest:
            largest, worst = difference, key
    print(f"{args.after} against {args.before}: {len(before)} tables, {other_index} with other breakpoints, "
          f"largest difference {largest:.2f}" + (f" at {' '.join(str(k) for k in worst)}" if worst else ""))


if __name__ == "__main__":
    main()
