#!/usr/bin/env python3
"""Compares the 1.1 GHz grade's timing with the speed study's prediction.

Both folders hold one timing session of scripts/speed/timing.tcl at SS in the
functional mode with the same core period: the study's on release 1.3's
routed layout, and the grade's on its own. For every class of the study's
failing setup paths (start register to end register) the table gives the
study's worst slack, its worst slack after the study's SLVT exchange, and the
grade's worst slack at the same endpoints. Then the own loops, the trigger
outputs, the lane inputs and the macro paths of both. Exits 1 where a file or
column is missing, or where an endpoint of the study is not timed in the grade.
"""
import argparse
import collections
import csv
import sys
from pathlib import Path


def read_tsv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def ps(value):
    return "passes" if value is None else f"{value:+.1f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join("=" * width for width in widths)
    text = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), line]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    text.append(line)
    return "\n".join(text)


def unit_of(key):
    for prefix in ("trackers[*].", "lanes[*].", "ingress.", "limit.", "ddj.", "lin.", "cfg_regs.", "ring_stop."):
        if key.startswith(prefix):
            return prefix.split(".")[0].replace("trackers[*]", "pj").replace("lanes[*]", "lane")
    return key.split(".")[0]


def worst_by(rows, field, value="slack"):
    found = {}
    for row in rows:
        if row[value] == "":
            continue
        slack = float(row[value])
        key = row[field]
        if key not in found or slack < found[key]:
            found[key] = slack
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--study", type=Path, required=True, help="session on release 1.3's layout")
    parser.add_argument("--grade", type=Path, required=True, help="session on the grade's layout")
    parser.add_argument("--period", required=True, help="core period of both sessions, ps")
    args = parser.parse_args()

    try:
        for folder in (args.study, args.grade):
            clocks = {row["clock"]: float(row["period"]) for row in read_tsv(folder / "clocks.tsv")}
            if abs(clocks["core_clk"] - float(args.period)) > 1e-6:
                print(f"FAIL {folder}: core_clk at {clocks['core_clk']} ps, not {args.period}")
                return 1
        failing = read_tsv(args.study / "failing_max.tsv")
        after = worst_by(read_tsv(args.study / "failing_max_slvt.tsv"), "end")
        study_all = worst_by(read_tsv(args.study / "endpoints_max.tsv"), "endpoint")
        grade_all = worst_by(read_tsv(args.grade / "endpoints_max.tsv"), "endpoint")
        loops = {name: (worst_by(read_tsv(folder / "loops.tsv"), "register", "loop"))
                 for name, folder in (("study", args.study), ("grade", args.grade))}
        ports = {name: read_tsv(folder / "ports.tsv") for name, folder in (("study", args.study), ("grade", args.grade))}
        macros = {name: read_tsv(folder / "macros.tsv") for name, folder in (("study", args.study), ("grade", args.grade))}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error!r}")
        return 1

    print(f"The grade against the speed study, SS, functional mode, core_clk at {args.period} ps, 5% OCV")
    print(f"study: {args.study}; grade: {args.grade}; slack in ps")
    print()

    missing = []
    classes = collections.OrderedDict()
    for row in sorted(failing, key=lambda row: float(row["slack"])):
        classes.setdefault((row["start_key"], row["end_key"]), []).append(row)
    rows = []
    for index, ((start, end), paths) in enumerate(classes.items(), 1):
        ends = [path["end"] for path in paths]
        lost = [pin for pin in ends if pin not in grade_all]
        missing += lost
        left = [after[pin] for pin in ends if pin in after]
        grade = [grade_all[pin] for pin in ends if pin in grade_all]
        rows.append([f"C{index}", unit_of(end), start, end, len(ends), ps(min(float(p["slack"]) for p in paths)),
                     ps(min(left) if left else None), ps(min(grade)) if grade else "not timed",
                     sum(1 for slack in grade if slack < 0)])
    print("Classes that the study finds failing")
    print(table(["class", "unit", "start register", "end register", "endpoints", "study", "study after SLVT",
                 "grade", "grade failing"], rows))
    print()

    def summary(slacks):
        values = list(slacks.values())
        negative = [value for value in values if value < 0]
        return min(values), sum(negative), len(negative), len(values)

    rows = []
    for name, slacks in (("study", study_all), ("grade", grade_all)):
        worst, total, count, endpoints = summary(slacks)
        rows.append([name, f"{worst:+.1f}", f"{total:.1f}", count, endpoints])
    print("All setup endpoints")
    print(table(["layout", "WNS", "TNS", "failing", "endpoints"], rows))
    print()

    rows = []
    for register in sorted(set(loops["study"]) | set(loops["grade"])):
        study = loops["study"].get(register)
        grade = loops["grade"].get(register)
        if (study is not None and study < 100) or (grade is not None and grade < 100):
            rows.append([register, "-" if study is None else f"{study:+.1f}", "-" if grade is None else f"{grade:+.1f}"])
    print("Own loops under 100 ps in either layout (a session lists the loops of its failing endpoints only, "
          "so '-' stands for a register that does not fail there)")
    print(table(["register", "study", "grade"], rows))
    print()

    def port_worst(entries, prefix):
        slacks = [float(row["slack"]) for row in entries if row["port"].startswith(prefix) and row["slack"]]
        return min(slacks) if slacks else None

    def macro_worst(entries, master, direction):
        slacks = [float(row["slack"]) for row in entries
                  if row["master"] == master and row["direction"] == direction and row["slack"]]
        return min(slacks) if slacks else None

    rows = []
    for label, prefix in (("trigger outputs", "trig_"), ("lane inputs", "lane_data")):
        rows.append([label, ps(port_worst(ports["study"], prefix)), ps(port_worst(ports["grade"], prefix))])
    masters = sorted({row["master"] for row in macros["study"]})
    for master in masters:
        for direction in ("out", "in"):
            rows.append([f"{master} {'read data' if direction == 'out' else 'inputs'}",
                         ps(macro_worst(macros["study"], master, direction)),
                         ps(macro_worst(macros["grade"], master, direction))])
    print("Ports and macros (worst slack)")
    print(table(["path", "study", "grade"], rows))

    if missing:
        print()
        for pin in missing:
            print(f"FAIL {pin}: an endpoint of the study that the grade does not time")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
