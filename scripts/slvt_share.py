#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PERCENT = 25.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def def_masters(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(1), match.group(2)


def verilog_masters(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(2), match.group(1)


def unit_of(name):
    """The unit whose instance path starts the cell's name. Cells that the
    layout adds (trees, repair and hold buffers) and the top's glue carry
    no unit's path."""
    name = name.lstrip("\\").replace("\\", "")
    if "." not in name:
        return "top, trees, repair"
    unit = name.split(".")[0]
    return re.sub(r"\[[0-9]+\]$", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard-cell instances")
    parser.add_argument("design", help="placed or routed DEF, or a gate-level Verilog netlist")
    parser.add_argument("--by-unit", action="store_true", help="also give the share of each unit")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        lines = stream.readlines()
    is_def = any(line.startswith("COMPONENTS") for line in lines)
    masters = def_masters(lines) if is_def else verilog_masters(lines)

    # COUNT BY FLAVOUR
    flavours = collections.Counter()
    excluded = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, master in masters:
        match = STANDARD_CELL.search(master)
        if not match:
            excluded["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            excluded["taps, fill and decap"] += 1
        else:
            flavours[match.group(1)] += 1
            units[unit_of(name)][match.group(1)] += 1

    total = sum(flavours.values())
    print(f"SLVT share of {arguments.design}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"  {name:5s} {flavours[flavour]:8d}  {share:5.1f}%")
    print(f"  total {total:8d}  standard-cell instances")
    for kind, count in sorted(excluded.items()):
        print(f"  excluded: {count} {kind}")
    if arguments.by_unit:
        print(f"  {'unit':20s} {'cells':>8s} {'SLVT':>8s} {'share':>6s}")
        for unit, counts in sorted(units.items()):
            cells = sum(counts.values())
            print(f"  {unit:20s} {cells:8d} {counts['SL']:8d} {100.0 * counts['SL'] / cells:5.1f}%")

    if total == 0:
        print("FAIL no standard-cell instances found")
        return 1
    share = 100.0 * flavours["SL"] / total
    if share > LIMIT_PERCENT:
        print(f"FAIL SLVT share {share:.1f}% over {LIMIT_PERCENT:.0f}%")
        return 1
    print(f"SLVT share {share:.1f}%, within {LIMIT_PERCENT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
