#!/usr/bin/env python3
"""Splits the routed wire that the ECO added by where it lies.

Reads the net tables of release 1.0's final layout and of the ECO's
(written by net_table.tcl) and prints the routed length and half-perimeter
of the new nets, of the removed nets and of the kept nets whose wires
changed, the latter split by whether their pins moved. The new nets are
also split by the kind of cell that drives them. Fails on a table line it
can't read or on an empty table.
"""
import argparse
import re
import sys


def read_table(path):
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            name, kind, length, span, pins, driver = fields
            nets[name] = (kind, float(length), float(span), int(pins), driver)
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def driver_kind(driver, new_registers):
    match = re.match(r"eco_(load_slew|rebuffer|hold|split)", driver)
    if match:
        return "repair " + match.group(1)
    if driver.startswith("eco_"):
        return "copied cone"
    if re.match(new_registers, driver):
        return "new register"
    return "kept cell"


def line(label, names, table):
    length = sum(table[name][1] for name in names)
    span = sum(table[name][2] for name in names)
    ratio = length / span if span else 0.0
    return f"{label:34s} {len(names):6d} {length:11.1f} {span:11.1f} {ratio:6.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--new-registers", required=True,
                        help="pattern of the new registers' names")
    args = parser.parse_args()
    before = read_table(args.before)
    after = read_table(args.after)
    total_before = sum(net[1] for net in before.values())
    total_after = sum(net[1] for net in after.values())
    new = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(after) & set(before)
    changed = sorted(name for name in kept if abs(after[name][1] - before[name][1]) > 1e-6)
    moved = [name for name in changed if abs(after[name][2] - before[name][2]) > 1e-6]
    still = [name for name in changed if abs(after[name][2] - before[name][2]) <= 1e-6]
    print(f"routed wire, signal and clock nets: {total_before:.1f} um before, "
          f"{total_after:.1f} um after, {total_after - total_before:+.1f} um "
          f"({100.0 * (total_after / total_before - 1.0):+.2f}%)")
    print(f"{'nets':34s} {'count':>6s} {'routed um':>11s} {'span um':>11s} {'ratio':>6s}")
    print(line("new", new, after))
    groups = {}
    for name in new:
        groups.setdefault(driver_kind(after[name][4], args.new_registers), []).append(name)
    for kind in sorted(groups):
        print(line("  driven by " + kind, groups[kind], after))
    print(line("removed (before)", removed, before))
    print(line("kept, pins moved, before", moved, before))
    print(line("kept, pins moved, after", moved, after))
    print(line("kept, same pins, before", still, before))
    print(line("kept, same pins, after", still, after))


if __name__ == "__main__":
    main()
