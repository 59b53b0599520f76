#!/usr/bin/env python3
import argparse
import copy
import json

# Core clock period in ns of each grade, named by its frequency in MHz
GRADES = {"1100": 0.909, "1200": 0.833}

# The lanes deliver a word every four core periods, 200 ppm fast at most.
# The ring clock stays at 100 MHz.
LANE_PERIODS = 4.0 * (1.0 - 200.0e-6)


def graded(design, core_period):
    design = copy.deepcopy(design)
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            period = core_period
        elif clock["port"].startswith("lane_clk"):
            period = round(LANE_PERIODS * core_period, 4)
        else:
            continue
        clock["period_ns"] = period
        clock["target_ns"] = period
    return design


def main():
    parser = argparse.ArgumentParser(description="Writes the design files of the speed grades from a release's own.")
    parser.add_argument("--design", required=True, help="design file of the release")
    parser.add_argument("--name", required=True, help="start of the written files' names")
    parser.add_argument("--folder", default="grade", help="where the files are written")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    for speed, core_period in GRADES.items():
        with open(f"{args.folder}/{args.name}_{speed}.json", "w") as file:
            json.dump(graded(design, core_period), file, indent=2)
            file.write("\n")


if __name__ == "__main__":
    main()
