#!/usr/bin/env python3
import argparse
import copy
import json
import math

# Core clock period in ns of each grade, named by its frequency in MHz
GRADES = {"1100": 0.909, "1200": 0.833}

# The lanes deliver a word every four core periods, 200 ppm fast at most.
# The ring clock stays at 100 MHz.
LANE_PERIODS = 4.0 * (1.0 - 200.0e-6)


def lane_period(core_period, rounding):
    """A lane's period in ns, rounded to 0.1 ps: to the nearest for the bench
    grades, down for the released grade, whose limits take the period down."""
    tenths = LANE_PERIODS * core_period * 1.0e4
    if rounding == "down":
        return math.floor(tenths + 1.0e-6) / 1.0e4
    return round(tenths) / 1.0e4


def graded(design, core_period, rounding="nearest"):
    design = copy.deepcopy(design)
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            period = core_period
        elif clock["port"].startswith("lane_clk"):
            period = lane_period(core_period, rounding)
        else:
            continue
        clock["period_ns"] = period
        clock["target_ns"] = period
    return design


def write(design, path):
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the design files of the speed grades from a release's own.")
    parser.add_argument("--design", required=True, help="design file of the release")
    parser.add_argument("--name", required=True, help="start of the written files' names")
    parser.add_argument("--folder", default="grade", help="where the files are written")
    parser.add_argument("--release", metavar="SPEED", choices=sorted(GRADES),
                        help="write the one design file of the released grade at this speed, "
                             "lanes rounded down, as <folder>/<name>.json")
    parser.add_argument("--sources", nargs=2, metavar=("FROM", "TO"),
                        help="the grade's own RTL: RTL files under FROM are named under TO instead")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    if args.release:
        design = graded(design, GRADES[args.release], rounding="down")
        if args.sources:
            old, new = (folder.rstrip("/") + "/" for folder in args.sources)
            design["files"] = [new + name[len(old):] if name.startswith(old) else name
                               for name in design["files"]]
        write(design, f"{args.folder}/{args.name}.json")
        return

    for speed, core_period in GRADES.items():
        write(graded(design, core_period), f"{args.folder}/{args.name}_{speed}.json")


if __name__ == "__main__":
    main()
