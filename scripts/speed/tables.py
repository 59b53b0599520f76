#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
SLVT_LIMIT_PERCENT = 25.0


# READING
def read_tsv(path):
    if not path.exists():
        return []
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", None) else None


class Session:
    def __init__(self, folder):
        self.ran = (folder / "endpoints_max.tsv").exists()
        self.setup = read_tsv(folder / "endpoints_max.tsv")
        self.hold = read_tsv(folder / "endpoints_min.tsv")
        self.hold_slvt = read_tsv(folder / "endpoints_min_slvt.tsv")
        self.failing = read_tsv(folder / "failing_max.tsv")
        self.failing_slvt = read_tsv(folder / "failing_max_slvt.tsv")
        self.classes = read_tsv(folder / "classes.tsv")
        self.ports = read_tsv(folder / "ports.tsv")
        self.macros = read_tsv(folder / "macros.tsv")
        self.loops = {row["register"]: number(row["loop"]) for row in read_tsv(folder / "loops.tsv")}
        self.loops_slvt = {row["register"]: number(row["loop"]) for row in read_tsv(folder / "loops_slvt.tsv")}
        self.neighbours = {row["register"]: row for row in read_tsv(folder / "neighbours.tsv")}
        self.slvt = read_tsv(folder / "slvt.tsv")
        self.clocks = {row["clock"]: float(row["period"]) for row in read_tsv(folder / "clocks.tsv")}


def load(study, variant):
    return {(mode, corner): Session(study / variant / f"{mode}_{corner}") for mode in MODES for corner, _ in CORNERS}


# FORMATTING
def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    rule = "  ".join("-" * width for width in widths)
    lines = []
    if title:
        lines += [title, ""]
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
    lines.append(rule)
    for row in cells:
        lines.append("  ".join(
            value.rjust(width) if re.fullmatch(r"[-+]?[0-9.,%]+", value) else value.ljust(width)
            for value, width in zip(row, widths)))
    return "\n".join(lines) + "\n"


def ps(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def unit_of(key):
    first = key.split(".")[0]
    if first.startswith("trackers"):
        return "pj"
    if first.startswith("lanes"):
        return "lane_rx" if ".lane_rx." in key or key.endswith(".lane_rx") else "lane"
    if first in ("cfg_regs", "ring_stop", "eco_cfg_regs"):
        return "cfg_ring"
    if first == "eco_limit":
        return "limit"
    if first in ("ingress", "lin", "ddj", "limit"):
        return first
    if "." not in key:
        return "port"
    return "top"


def register_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# FIGURES
def group_summary(endpoints):
    groups = collections.OrderedDict()
    for row in endpoints:
        groups.setdefault(row["group"], []).append(float(row["slack"]))
    summary = {}
    for group, slacks in groups.items():
        failing = [slack for slack in slacks if slack < 0]
        summary[group] = (min(slacks), sum(failing), len(failing), len(slacks))
    return summary


def overall(endpoints):
    slacks = [float(row["slack"]) for row in endpoints]
    failing = {row["endpoint"] for row in endpoints if float(row["slack"]) < 0}
    total = sum(float(row["slack"]) for row in endpoints if float(row["slack"]) < 0)
    return (min(slacks) if slacks else None, total, len(failing))


def group_table(sessions, mode, side, order, title):
    summaries = {corner: group_summary(getattr(sessions[(mode, corner)], side)) for corner, _ in CORNERS}
    groups = []
    for corner, _ in CORNERS:
        groups += [group for group in summaries[corner] if group not in groups]
    headers = ["group"]
    for corner in order:
        label = dict(CORNERS)[corner]
        headers += [f"{label} WNS", f"{label} TNS", f"{label} fail"]
    headers.append("endpoints")
    rows = []
    for group in groups:
        row = [group]
        for corner in order:
            worst, total, failing, count = summaries[corner].get(group, (None, 0.0, 0, 0))
            row += [ps(worst), ps(total), failing]
        row.append(summaries[order[0]].get(group, (0, 0, 0, 0))[3])
        rows.append(row)
    return table(headers, rows, title)


def classes(session):
    """Failing setup paths grouped by start and end register."""
    grouped = collections.OrderedDict()
    for row in sorted(session.failing, key=lambda row: float(row["slack"])):
        grouped.setdefault((row["start_key"], row["end_key"]), []).append(row)
    worst = {(row["start_key"], row["end_key"]): row for row in session.classes}
    left = {row["end"]: float(row["slack"]) for row in session.failing_slvt}
    return grouped, worst, left


def hold_by_pin(session, slvt=False):
    found = {}
    for row in (session.hold_slvt if slvt else session.hold):
        slack = float(row["slack"])
        if row["endpoint"] not in found or slack < found[row["endpoint"]]:
            found[row["endpoint"]] = slack
    return found


def hold_by_register(session, scan):
    found = {}
    for pin, slack in hold_by_pin(session).items():
        if not scan and pin.endswith("/SI"):
            continue
        register = register_of(pin)
        found[register] = min(slack, found.get(register, slack))
    return found


def class_tables(sessions):
    slow = sessions[("func", "slow")]
    data_hold = hold_by_register(sessions[("func", "fast")], False)
    scan_hold = hold_by_register(sessions[("func", "fast")], True)
    grouped, worst, left = classes(slow)
    figures = []
    remedies = []
    for index, ((start, end), rows) in enumerate(grouped.items(), 1):
        path = worst.get((start, end), rows[0])
        cells = int(path["cells"])
        slvt_cells = int(path["slvt_cells"])
        slack = [float(row["slack"]) for row in rows]
        depths = [int(row["cells"]) for row in rows]
        skew = None
        if path["launch_insertion"] and path["capture_latency"]:
            skew = float(path["capture_latency"]) - float(path["launch_insertion"])
        figures.append([
            f"C{index}", f"{unit_of(start)}>{unit_of(end)}", start, end, len(rows), ps(min(slack)), ps(sum(slack)),
            f"{min(depths)}-{max(depths)}" if min(depths) != max(depths) else str(min(depths)),
            path["logic_cells"], f"{path['carry_cells']}/{ps(number(path['carry_delay']), 0)}",
            ps(number(path["clock_to_output"]), 0), ps(number(path["cell_delay"]), 0), ps(number(path["wire_delay"]), 0),
            ps(skew, 0), f"{slvt_cells}/{cells}"])

        # Neighbouring stages: the worst stage into the start registers and
        # out of the end registers. A capture delayed by the deficit fits where
        # the stage after it has that much setup slack and the end register's
        # data inputs that much hold slack at FF, and fits as it stands where
        # its scan input has that much too.
        before = [number(slow.neighbours[register_of(row["start"])]["before"]) for row in rows
                  if register_of(row["start"]) in slow.neighbours]
        after = [number(slow.neighbours[register_of(row["end"])]["after"]) for row in rows
                 if register_of(row["end"]) in slow.neighbours]
        before = [value for value in before if value is not None]
        after = [value for value in after if value is not None]
        fits = 0
        fits_scan = 0
        for row in rows:
            deficit = -float(row["slack"])
            register = register_of(row["end"])
            later = slow.neighbours.get(register, {}).get("after")
            if later in (None, "") or float(later) < deficit:
                continue
            if data_hold.get(register, -1.0) >= deficit:
                fits += 1
                if scan_hold.get(register, -1.0) >= deficit:
                    fits_scan += 1
        hold = [data_hold[register_of(row["end"])] for row in rows if register_of(row["end"]) in data_hold]
        hold_scan = [scan_hold[register_of(row["end"])] for row in rows if register_of(row["end"]) in scan_hold]
        loop = slow.loops.get(end)
        remaining = [left[row["end"]] for row in rows if row["end"] in left]
        remedies.append([
            f"C{index}", ps(loop), ps(slow.loops_slvt.get(end)), ps(min(before) if before else None), ps(min(after) if after else None),
            ps(min(hold) if hold else None), ps(min(hold_scan) if hold_scan else None), f"{fits}/{len(rows)}",
            f"{fits_scan}/{len(rows)}",
            f"{len(remaining)}/{len(rows)}", ps(min(remaining) if remaining else None)])
    text = table(["class", "units", "start register", "end register", "endpoints", "WNS", "TNS", "cells", "logic",
                  "carry n/ps", "clk-Q", "cell ps", "wire ps", "skew", "SLVT"], figures,
                 "Failing setup classes at SS, functional mode (ps; worst path of each class)")
    text += "\n" + table(["class", "own loop", "after SLVT", "stage before", "stage after", "D hold FF", "SI hold FF",
                          "skew fits", "with SI", "fail after SLVT", "WNS after SLVT"], remedies,
                         "Remedies per class (ps): the end register's own loop, the neighbouring stages, the hold "
                         "slack at FF of its data and scan inputs, the endpoints where a capture delayed by the "
                         "deficit fits, and the class after the whole SLVT exchange")
    return text, len(grouped)


def exchanged_table(session):
    grouped = collections.OrderedDict()
    for row in sorted(session.failing_slvt, key=lambda row: float(row["slack"])):
        grouped.setdefault((row["start_key"], row["end_key"]), []).append(row)
    rows = []
    for (start, end), paths in grouped.items():
        path = paths[0]
        rows.append([start, end, len(paths), ps(number(path["slack"])), path["cells"],
                     ps(number(path["clock_to_output"]), 0), ps(number(path["cell_delay"]), 0),
                     ps(number(path["wire_delay"]), 0), f"{path['slvt_cells']}/{path['cells']}"])
    return table(["start register", "end register", "endpoints", "WNS", "cells", "clk-Q", "cell ps", "wire ps",
                  "SLVT"], rows,
                 "Paths still failing after the whole SLVT exchange, by start and end register (ps; worst path)")


def unit_table(session):
    units = collections.OrderedDict()
    for row in sorted(session.failing, key=lambda row: float(row["slack"])):
        units.setdefault(unit_of(row["end_key"]), []).append(float(row["slack"]))
    rows = [[unit, len(slacks), ps(min(slacks)), ps(sum(slacks))] for unit, slacks in units.items()]
    return table(["end unit", "failing", "WNS", "TNS"], rows, "Failing setup endpoints by unit at SS")


def output_table(session, fast, period):
    rows = []
    hold = hold_by_pin(fast)
    for row in sorted((row for row in session.ports if row["port"].startswith("trig")),
                      key=lambda row: float(row["slack"])):
        launch = number(row["launch_insertion"])
        clock_to_output = number(row["clock_to_output"])
        arrival = number(row["arrival"])
        to_pin = arrival - launch - clock_to_output
        reference = number(row["capture_latency"])
        budget = period - number(row["external"]) - number(row["uncertainty"]) + number(row["pessimism"])
        rows.append([row["port"], register_of(row["start"]), ps(launch), ps(launch - reference), ps(clock_to_output),
                     ps(to_pin), row["cells"], ps(arrival), ps(reference), ps(budget), ps(number(row["required"])),
                     ps(number(row["slack"])), ps(hold.get(row["port"]))])
    return table(["port", "register", "insertion", "vs mean", "clk-Q", "to pin", "cells", "arrival",
                  "mean ref", "budget", "required", "slack", "hold FF"], rows,
                 "Trigger and event outputs at SS against the 500 ps output delay (ps; budget is the period less "
                 "the output delay and uncertainty, plus pessimism removal, after the mean arrival)")


def input_table(session, fast):
    lanes = collections.OrderedDict()
    hold = hold_by_pin(fast)
    for row in session.ports:
        if row["port"].startswith("lane_data"):
            lanes.setdefault(row["start_key"], []).append(row)
    rows = []
    for lane, ports in lanes.items():
        row = min(ports, key=lambda row: float(row["slack"]))
        start = number(row["arrival"]) - number(row["cell_delay"]) - number(row["wire_delay"])
        hold_slack = [hold[register_of(port["end"]) + "/D"] for port in ports if register_of(port["end"]) + "/D" in hold]
        rows.append([lane, len(ports), row["port"], register_of(row["end"]), ps(start),
                     ps(number(row["cell_delay"]) + number(row["wire_delay"])), ps(number(row["arrival"])),
                     ps(number(row["capture_latency"])), ps(number(row["setup"])), ps(number(row["uncertainty"])),
                     ps(number(row["required"])), ps(number(row["slack"])),
                     ps(min(hold_slack) if hold_slack else None)])
    return table(["lane", "ports", "worst port", "register", "at pin", "to register", "arrival", "capture",
                  "setup", "uncert", "required", "slack", "hold FF"], rows,
                 "Lane inputs at SS against 1.4 ns after the lane clock at the pin (ps; at pin holds the input delay "
                 "and the driver)")


def macro_table(session):
    rows = []
    for row in session.macros:
        if row["direction"] == "out":
            rows.append([row["macro"], row["master"], "read", f"{row['end_key']}", ps(number(row["launch_insertion"])),
                         ps(number(row["clock_to_output"])), ps(number(row["arrival"])), "-",
                         ps(number(row["required"])), ps(number(row["slack"]))])
        else:
            rows.append([row["macro"], row["master"], "write/address", f"{row['start_key']}",
                         ps(number(row["capture_latency"])), "-", ps(number(row["arrival"])), ps(number(row["setup"])),
                         ps(number(row["required"])), ps(number(row["slack"]))])
    return table(["macro", "view", "path", "other end", "insertion", "access", "arrival", "setup", "required",
                  "slack"], rows,
                 "Macro paths at SS: the worst path out of each macro (access is its clock-to-output) and into it "
                 "(ps, macro derate 10%)")


def slvt_table(sessions):
    slow = sessions[("func", "slow")].slvt
    rows = []
    limit_round = None
    for row in slow:
        share = 100.0 * int(row["slvt"]) / int(row["standard"])
        if share <= SLVT_LIMIT_PERCENT:
            limit_round = row["round"]
        rows.append([row["round"], row["exchanged"], ps(number(row["setup_wns"])), ps(number(row["setup_tns"])),
                     row["setup_failing"], ps(number(row["hold_wns"])), row["slvt"], f"{share:.1f}%"])
    text = table(["round", "exchanged", "SS WNS", "SS TNS", "SS fail", "SS hold", "SLVT cells", "share"], rows,
                 "SLVT exchange at SS: the standard cells of every failing path to their SLVT twin, round by round "
                 "(ps; share of the standard-cell instances)")
    if rows:
        text += f"\nLast round within the {SLVT_LIMIT_PERCENT:.0f}% share: {limit_round}\n"
    other = []
    for corner, label in CORNERS:
        rounds = sessions[("func", corner)].slvt
        row = rounds[-1] if rounds else None
        if row and int(row["exchanged"]) > 0:
            other.append([label, row["exchanged"], ps(number(row["setup_wns"])), ps(number(row["hold_wns"])),
                          ps(number(row["hold_tns"])), row["hold_failing"]])
    if other:
        text += "\n" + table(["corner", "exchanged", "setup WNS", "hold WNS", "hold TNS", "hold fail"], other,
                             "After the whole exchange, functional mode (ps)")
    return text


# REPORTS
def speed_report(study, variant, period, lines):
    sessions = load(study, variant)
    missing = [f"{mode} {corner}" for (mode, corner), session in sessions.items() if not session.ran]
    clocks = sessions[("func", "slow")].clocks
    text = [f"Speed study of release 1.3's routed layout at core_clk {period} ps ({1000.0 / period:.2f} GHz)", "",
            "Clock periods as constrained (ps): " + ", ".join(f"{name} {value:g}" for name, value in clocks.items()),
            ""]
    if missing:
        text.append("FAIL sessions that did not run: " + ", ".join(missing))
        text.append("")
    text.append(group_table(sessions, "func", "setup", ["slow", "typical", "fast"],
                            "Setup by path group, functional mode (ps)"))
    text.append(group_table(sessions, "func", "hold", ["fast", "slow", "typical"],
                            "Hold by path group, functional mode (ps)"))
    text.append(group_table(sessions, "shift", "setup", ["slow", "typical", "fast"],
                            "Setup by path group, scan shift mode (ps)"))
    text.append(group_table(sessions, "shift", "hold", ["fast", "slow", "typical"],
                            "Hold by path group, scan shift mode (ps)"))
    slow = sessions[("func", "slow")]
    fast = sessions[("func", "fast")]
    classes_text, count = class_tables(sessions)
    if count:
        text.append(unit_table(slow))
        text.append(classes_text)
    else:
        text.append("No failing setup path at SS in the functional mode.\n")
    text.append(output_table(slow, fast, period))
    text.append(input_table(slow, fast))
    text.append(macro_table(slow))
    text.append(slvt_table(sessions))
    if slow.failing_slvt:
        text.append(exchanged_table(slow))
    (study / f"{variant}.txt").write_text("\n".join(text))

    worst_setup = overall(slow.setup)
    outputs = [float(row["slack"]) for row in slow.ports if row["port"].startswith("trig")]
    inputs = [float(row["slack"]) for row in slow.ports if row["port"].startswith("lane")]
    macros = [float(row["slack"]) for row in slow.macros]
    exchange = slow.slvt[-1] if slow.slvt else None
    lines.append([variant, period, ps(worst_setup[0]), ps(worst_setup[1]), worst_setup[2], count,
                  sum(1 for value in slow.loops.values() if value is not None and value < 0),
                  ps(overall(fast.hold)[0]), ps(overall(sessions[("shift", "slow")].setup)[0]),
                  ps(overall(sessions[("shift", "fast")].hold)[0]),
                  ps(min(outputs) if outputs else None), ps(min(inputs) if inputs else None),
                  ps(min(macros) if macros else None),
                  ps(number(exchange["setup_wns"])) if exchange else "-",
                  f"{100.0 * int(exchange['slvt']) / int(exchange['standard']):.1f}%" if exchange else "-"])
    return not missing


def same_endpoints(study, first, second):
    """Largest slack difference between two variants over every endpoint of every session."""
    largest = 0.0
    compared = 0
    for mode in MODES:
        for corner, _ in CORNERS:
            for name in ("endpoints_max.tsv", "endpoints_min.tsv"):
                one = {(row["group"], row["endpoint"]): float(row["slack"])
                       for row in read_tsv(study / first / f"{mode}_{corner}" / name)}
                two = {(row["group"], row["endpoint"]): float(row["slack"])
                       for row in read_tsv(study / second / f"{mode}_{corner}" / name)}
                if set(one) != set(two) or not one:
                    return None, compared
                compared += len(one)
                largest = max([largest] + [abs(one[key] - two[key]) for key in one])
    return largest, compared


def spef_capacitance(path):
    names = {}
    total = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, net, capacitance = line.split()
                total[names.get(net, net)] = float(capacitance)
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, value = line.partition(" ")
                names[key] = value.strip()
    return total


def main():
    parser = argparse.ArgumentParser(description="Tables of the speed study from its timing sessions")
    parser.add_argument("--study", type=Path, required=True, help="folder of the sessions")
    parser.add_argument("--speed", action="append", required=True, help="NAME=PERIOD in ps, one per variant")
    parser.add_argument("--same", nargs=2, metavar=("FIRST", "SECOND"),
                        help="two variants whose endpoints must agree (release constraints against the study's)")
    parser.add_argument("--spef", nargs=2, metavar=("EXTRACTED", "VIEW"),
                        help="typical SPEF extracted here against a view's SPEF")
    arguments = parser.parse_args()

    lines = []
    status = 0
    for entry in arguments.speed:
        variant, period = entry.split("=")
        if not speed_report(arguments.study, variant, float(period), lines):
            status = 1

    summary = [table(["variant", "period", "SS WNS", "SS TNS", "SS fail", "classes", "loops fail", "FF hold",
                      "shift SS", "shift FF hold", "outputs", "lane inputs", "macros", "SLVT WNS",
                      "SLVT share"], lines,
                     "Summary at SS, functional mode unless named (ps); hold at FF; outputs, lane inputs and macros "
                     "are their worst setup slack; SLVT is the whole exchange")]
    if arguments.same:
        largest, compared = same_endpoints(arguments.study, *arguments.same)
        if largest is None:
            summary.append(f"FAIL {arguments.same[0]} and {arguments.same[1]} do not time the same endpoints\n")
            status = 1
        else:
            summary.append(f"{arguments.same[0]} against {arguments.same[1]}: {compared} endpoint slacks in both "
                           f"modes at every corner, largest difference {largest:.3f} ps\n")
            if largest > 0.0005:
                status = 1
    if arguments.spef:
        extracted = spef_capacitance(arguments.spef[0])
        view = spef_capacitance(arguments.spef[1])
        common = set(extracted) & set(view)
        difference = max(abs(extracted[net] - view[net]) for net in common) if common else None
        summary.append(f"Typical SPEF {arguments.spef[0]}: {len(extracted)} nets, {sum(extracted.values()):.4f} pF; "
                       f"{arguments.spef[1]}: {len(view)} nets, {sum(view.values()):.4f} pF; "
                       f"largest difference on one net {difference * 1000:.4f} fF\n")
    (arguments.study / "summary.txt").write_text("\n".join(summary))
    print("\n".join(summary))
    return status


if __name__ == "__main__":
    sys.exit(main())
