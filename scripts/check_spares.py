#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import tomllib
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_c(\d+)_")
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d+)_tie_lo$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"\s+STEP\s+(\d+)\s+(\d+)\s*;\s*$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
NET_NAME = re.compile(r"\s*-\s+(\S+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "GENERATE",
                     "PROPERTY", "MASKSHIFT"}
SWAPPED = {"E", "W", "FE", "FW"}
DETAIL_LINES = 8
CHECKS = ("count", "tie", "outputs", "in use", "placement", "reach")


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    sites = {}
    cells = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = site = block = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if block:
                    if key == "END" and words[1:2] == [block]:
                        block = None
                elif site:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif pin:
                    if key in ("DIRECTION", "USE"):
                        cells[macro]["pins"][pin][key] = words[1]
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                elif macro:
                    if key == "SIZE":
                        cells[macro]["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        cells[macro]["pins"][pin] = {"DIRECTION": None, "USE": "SIGNAL"}
                    elif key == "END" and words[1:2] == [macro]:
                        macro = None
                elif key == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "PROPERTYDEFINITIONS":
                    block = key
    if not cells:
        raise InputError("no MACRO in the LEF files")
    return sites, cells


def signal_pins(cell, direction):
    return [pin for pin, info in cell["pins"].items()
            if info["DIRECTION"] == direction and info["USE"] in ("SIGNAL", "CLOCK")]


# DEF
def section(text, name):
    head = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    if not head:
        raise InputError(f"DEF has no {name} section")
    end = text.find(f"\nEND {name}", head.end())
    if end < 0:
        raise InputError(f"DEF {name} section has no end")
    return int(head.group(1)), text[head.end():end], head.start()


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror or error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("DEF has no UNITS DISTANCE MICRONS")
    declared, body, start = section(text, "COMPONENTS")

    rows = []
    for line in text[:start].splitlines():
        if line.startswith("ROW "):
            match = ROW.match(line)
            if not match or match.group(7) != "1" or match.group(9) != "0":
                raise InputError(f"unparsed row: {line.strip()[:100]}")
            name, site, x, y, orient, count, _, step, _ = match.groups()
            rows.append((name, site, int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise InputError("DEF has no ROW")

    components = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise InputError(f"unparsed component: {statement[:100]}")
        name, master, rest = match.groups()
        place = None
        options = rest.split("+")
        if options[0].strip():
            raise InputError(f"unparsed component: {statement[:100]}")
        for option in options[1:]:
            words = option.split()
            if not words:
                raise InputError(f"unparsed component: {statement[:100]}")
            if words[0] in ("PLACED", "FIXED", "COVER"):
                if len(words) != 6 or words[1] != "(" or words[4] != ")":
                    raise InputError(f"unparsed component: {statement[:100]}")
                place = (int(words[2]), int(words[3]), words[5])
            elif words[0] == "UNPLACED":
                raise InputError(f"component {name} is not placed")
            elif words[0] not in COMPONENT_OPTIONS:
                raise InputError(f"unparsed component: {statement[:100]}")
        if place is None:
            raise InputError(f"component {name} has no place")
        components.append((name, master) + place)
    if len(components) != declared:
        raise InputError(f"COMPONENTS declares {declared} and holds {len(components)}")

    declared, body, _ = section(text, "NETS")
    nets = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = NET_NAME.match(statement)
        if not match:
            raise InputError(f"unparsed net: {statement.strip()[:100]}")
        name = match.group(1)
        position = match.end()
        pins = []
        while True:
            connection = CONNECTION.match(statement, position)
            if not connection:
                break
            pins.append((connection.group(1), connection.group(2)))
            position = connection.end()
        rest = statement[position:].lstrip()
        if rest and not rest.startswith("+"):
            raise InputError(f"unparsed net {name}: {rest[:100]}")
        # Connections behind SUBNET or a wildcard are not read, so they stop the check.
        if "SUBNET" in rest or any(component == "*" for component, _ in pins):
            raise InputError(f"net {name} has subnets or wildcard connections, which are not read")
        if name in nets:
            raise InputError(f"net {name} is given twice")
        nets[name] = pins
    if len(nets) != declared:
        raise InputError(f"NETS declares {declared} and holds {len(nets)}")
    return int(units.group(1)), rows, components, nets


# GEOMETRY
def boxes_apart(boxes, box):
    """Largest of the x and y gaps between each of boxes and box, 0 where they touch or overlap."""
    x0, y0, x1, y1 = box
    dx = np.maximum(np.maximum(boxes[:, 0] - x1, x0 - boxes[:, 2]), 0)
    dy = np.maximum(np.maximum(boxes[:, 1] - y1, y0 - boxes[:, 3]), 0)
    return np.maximum(dx, dy)


def overlapping(boxes, box):
    x0, y0, x1, y1 = box
    return (boxes[:, 0] < x1) & (x0 < boxes[:, 2]) & (boxes[:, 1] < y1) & (y0 < boxes[:, 3])


def macro_channels(macros, gap):
    channels = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if high > low:
                left, right = (a[2], b[0]) if a[2] <= b[0] else (b[2], a[0])
                if 0 < right - left <= gap:
                    channels.append((left, low, right, high))
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if high > low:
                bottom, top = (a[3], b[1]) if a[3] <= b[1] else (b[3], a[1])
                if 0 < top - bottom <= gap:
                    channels.append((low, bottom, high, top))
    return channels


def merged_rows(rows, site_widths):
    by_level = defaultdict(list)
    for name, site, x, y, orient, count, step in rows:
        by_level[y].append([x, x + (count - 1) * step + site_widths[site], orient, step, site])
    for segments in by_level.values():
        segments.sort()
        merged = [segments[0]]
        for segment in segments[1:]:
            last = merged[-1]
            if (segment[0] == last[1] and segment[2:] == last[2:]
                    and (segment[0] - last[0]) % segment[3] == 0):
                last[1] = segment[1]
            else:
                merged.append(segment)
        segments[:] = merged
    return by_level


# CHECK
def details(lines, problems):
    for problem in problems[:DETAIL_LINES]:
        lines.append(f"    {problem}")
    if len(problems) > DETAIL_LINES:
        lines.append(f"    and {len(problems) - DETAIL_LINES} more")


def run(args, lines, results):
    try:
        with open(args.plan, "rb") as stream:
            plan = tomllib.load(stream)
    except OSError as error:
        raise InputError(f"cannot read plan {args.plan}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"plan {args.plan}: {error}")
    try:
        suffix = "_ASAP7_75t_" + plan["flavour"]
        wanted = Counter({entry["master"] + suffix: entry["count"] for entry in plan["cell"]})
        tie_low = plan["tie"]["low"] + suffix
        tie_high = plan["tie"]["high"] + suffix
        reach = plan["reach"]
        keep_out = plan["keep_out"]
        limits = {"other": reach["reach_um"], "control": reach["control_reach_um"],
                  "channel": reach["channel_reach_um"]}
        control_units = reach["control_units"]
        lane_units = reach["lane_units"]
        keep_um, gap_um = keep_out["macro_um"], keep_out["channel_gap_um"]
    except (KeyError, TypeError) as error:
        raise InputError(f"plan lacks {error}")
    wanted[tie_low] += 1
    wanted[tie_high] += 1
    in_use = set()
    if args.in_use:
        try:
            in_use = {line.strip() for line in open(args.in_use) if line.strip() and not line.startswith("#")}
        except OSError as error:
            raise InputError(f"cannot read the spares in use {args.in_use}: {error.strerror}")

    sites, cells = read_lef(args.lef)
    units, rows, components, nets = read_def(args.def_file)
    for _, site, *_ in rows:
        if site not in sites:
            raise InputError(f"no LEF SITE {site}")
    row_height = max(round(sites[site][1] * units) for _, site, *_ in rows)
    site_widths = {site: round(size[0] * units) for site, size in sites.items()}
    for master in wanted:
        if master not in cells:
            raise InputError(f"no LEF for the plan's {master}")

    # COMPONENT OUTLINES
    count = len(components)
    names = [component[0] for component in components]
    masters = [component[1] for component in components]
    boxes = np.zeros((count, 4), dtype=np.int64)
    is_macro = np.zeros(count, dtype=bool)
    for i, (name, master, x, y, orient) in enumerate(components):
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            raise InputError(f"no LEF size for {master} ({name})")
        width, height = (round(value * units) for value in cell["size"])
        is_macro[i] = height > row_height
        if orient in SWAPPED:
            width, height = height, width
        boxes[i] = (x, y, x + width, y + height)
    index = {name: i for i, name in enumerate(names)}
    if len(index) != count:
        raise InputError("a component name is given twice")
    macros = [tuple(box) for box in boxes[is_macro]]
    macro_names = [name for name, macro in zip(names, is_macro) if macro]
    channels = macro_channels(macros, round(gap_um * units))

    clusters = defaultdict(list)
    for i, name in enumerate(names):
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(i)
    spares = sorted(i for members in clusters.values() for i in members)

    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for pin in pins:
            pin_nets[pin].append(net)

    lines.append(f"layout {args.def_file}: {count} components, {len(nets)} nets, {len(rows)} rows, "
                 f"{len(macros)} macros, {len(channels)} macro channels")
    if not spares or not clusters:
        raise InputError("no spare cells in the layout")

    # COUNT BY TYPE
    problems = []
    numbers = sorted(int(number) for number in clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if missing:
        problems.append("clusters missing from the numbering: "
                        + " ".join(f"{number:02d}" for number in missing))
    for net in nets:
        match = TIE_NET.match(net)
        if match and match.group(1) not in clusters:
            problems.append(f"tie net {net} has no cluster")
    totals = Counter()
    for number in sorted(clusters, key=int):
        held = Counter(masters[i] for i in clusters[number])
        totals.update(held)
        if held != wanted:
            extra = held - wanted
            short = wanted - held
            text = ", ".join([f"{n} more {m}" for m, n in sorted(extra.items())]
                             + [f"{n} fewer {m}" for m, n in sorted(short.items())])
            problems.append(f"cluster {number}: {text}")
        seen = defaultdict(set)
        for i in clusters[number]:
            match = SPARE_NAME.match(names[i])
            base = masters[i][:-len(suffix)] if masters[i].endswith(suffix) else None
            if not match or base is None or match.group(2) != base.lower():
                problems.append(f"{names[i]} ({masters[i]}) does not follow the naming of the spares")
            else:
                seen[masters[i]].add(int(match.group(3)))
        for master, indices in seen.items():
            if indices != set(range(wanted.get(master, 0))):
                problems.append(f"cluster {number}: {master} numbered {sorted(indices)}")
    per_master = ", ".join(f"{master[:-len(suffix)]} {totals[master]}" for master in wanted)
    results["count"] = not problems
    lines.append(f"{'PASS' if not problems else 'FAIL'} count: {len(clusters)} clusters "
                 f"(c{numbers[0]:02d} to c{numbers[-1]:02d}) of {sum(wanted.values())} planned cells, "
                 f"{len(spares)} cells in all, flavour {plan['flavour']}: {per_master}")
    details(lines, problems)

    # TIED INPUTS
    problems = []
    inputs = tied = 0
    for number in sorted(clusters, key=int):
        net = f"spare_c{number}_tie_lo"
        members = set(clusters[number])
        lows = [i for i in members if masters[i] == tie_low]
        if net not in nets:
            problems.append(f"cluster {number}: no tie net {net}")
        else:
            drivers = 0
            for component, pin in nets[net]:
                i = index.get(component)
                if component == "PIN":
                    problems.append(f"{net}: port {pin}")
                elif i is None:
                    problems.append(f"{net}: {component} is not in the layout")
                elif i not in members:
                    problems.append(f"{net}: {component} {pin} is not a spare of cluster {number}")
                elif component in in_use:
                    problems.append(f"{net}: {component} {pin} is a spare in use")
                elif masters[i] == tie_low and pin in signal_pins(cells[tie_low], "OUTPUT"):
                    drivers += 1
                elif masters[i] == tie_low or masters[i] == tie_high:
                    problems.append(f"{net}: tie cell pin {component} {pin}")
                elif pin not in signal_pins(cells[masters[i]], "INPUT"):
                    problems.append(f"{net}: {component} {pin} is not an input")
            if drivers != 1 or len(lows) != 1:
                problems.append(f"{net}: {drivers} tie-low outputs, {len(lows)} tie-low cells in the cluster")
        for i in lows:
            for pin in signal_pins(cells[tie_low], "OUTPUT"):
                if pin_nets.get((names[i], pin), []) != [net]:
                    problems.append(f"{names[i]} {pin} on {pin_nets.get((names[i], pin)) or 'no net'}")
        for i in sorted(members):
            if masters[i] in (tie_low, tie_high) or names[i] in in_use:
                continue
            for pin in signal_pins(cells[masters[i]], "INPUT"):
                inputs += 1
                on = pin_nets.get((names[i], pin), [])
                if on == [net]:
                    tied += 1
                elif not on:
                    problems.append(f"{names[i]} {pin} is on no net")
                else:
                    problems.append(f"{names[i]} {pin} is on {' '.join(on)}")
    results["tie"] = not problems and inputs > 0
    lines.append(f"{'PASS' if results['tie'] else 'FAIL'} tie: {tied} of {inputs} inputs of the spares not in use "
                 f"on their cluster's tie net, {len(clusters)} tie nets checked")
    details(lines, problems)

    # OPEN OUTPUTS
    problems = []
    outputs = 0
    for i in spares:
        cell = cells[masters[i]]
        if masters[i] == tie_low or names[i] in in_use:
            continue
        if masters[i] == tie_high:
            pins = signal_pins(cell, "INPUT") + signal_pins(cell, "OUTPUT") + signal_pins(cell, "INOUT")
        else:
            pins = signal_pins(cell, "OUTPUT") + signal_pins(cell, "INOUT")
        for pin in pins:
            outputs += 1
            on = pin_nets.get((names[i], pin))
            if on:
                problems.append(f"{names[i]} {pin} is on {' '.join(on)}")
    results["outputs"] = not problems and outputs > 0
    lines.append(f"{'PASS' if results['outputs'] else 'FAIL'} outputs: {len(problems)} of {outputs} "
                 f"outputs of the spares not in use and tie-high pins on a net")
    details(lines, problems)

    # SPARES IN USE
    # A spare that a change took has every input on a net other than a tie net
    # and every output driving a pin.
    problems = []
    for name in sorted(in_use - set(index)):
        problems.append(f"{name} is not in the layout")
    used = [index[name] for name in sorted(in_use) if name in index]
    for i in used:
        if not SPARE_NAME.match(names[i]) or masters[i] in (tie_low, tie_high):
            problems.append(f"{names[i]} is not a spare gate or flop")
            continue
        for pin in signal_pins(cells[masters[i]], "INPUT"):
            on = pin_nets.get((names[i], pin), [])
            if not on:
                problems.append(f"{names[i]} {pin} is on no net")
            elif any(TIE_NET.match(net) for net in on):
                problems.append(f"{names[i]} {pin} is still on {' '.join(on)}")
        for pin in signal_pins(cells[masters[i]], "OUTPUT"):
            on = pin_nets.get((names[i], pin), [])
            if not on or all(len(nets[net]) < 2 for net in on):
                problems.append(f"{names[i]} {pin} drives nothing")
    results["in use"] = not problems
    by_type = Counter(masters[i][:-len(suffix)] for i in used if masters[i].endswith(suffix))
    lines.append(f"{'PASS' if not problems else 'FAIL'} in use: {len(used)} spares in use "
                 f"({', '.join(f'{m} {n}' for m, n in sorted(by_type.items())) or 'none'}), "
                 f"{len(spares) - len(used)} cells still tied or open")
    details(lines, problems)

    # PLACEMENT
    problems = []
    faulty = set()
    levels = merged_rows(rows, site_widths)
    macro_boxes = np.array(macros, dtype=np.int64).reshape(-1, 4)
    channel_boxes = np.array(channels, dtype=np.int64).reshape(-1, 4)
    keep = keep_um * units
    nearest_macro = (float("inf"), "")
    for i in spares:
        before = len(problems)
        x0, y0, x1, y1 = boxes[i]
        orient = components[i][4]
        segment = next((s for s in levels.get(y0, []) if s[0] <= x0 and x1 <= s[1]), None)
        if segment is None:
            problems.append(f"{names[i]} at ({x0} {y0}) lies in no row")
        else:
            if (x0 - segment[0]) % segment[3]:
                problems.append(f"{names[i]} at ({x0} {y0}) is off the site grid")
            if orient != segment[2]:
                problems.append(f"{names[i]} is {orient} in a {segment[2]} row")
            if y1 - y0 > row_height:
                problems.append(f"{names[i]} is taller than its row")
        hits = np.flatnonzero(overlapping(boxes, boxes[i]))
        others = [names[k] for k in hits if k != i]
        if others:
            problems.append(f"{names[i]} overlaps {' '.join(others[:3])}")
        if len(macro_boxes):
            gaps = boxes_apart(macro_boxes, boxes[i])
            k = int(np.argmin(gaps))
            if gaps[k] < nearest_macro[0]:
                nearest_macro = (gaps[k], f"{names[i]} to {macro_names[k]}")
            if gaps[k] < keep:
                problems.append(f"{names[i]} is {gaps[k] / units:.3f} um from {macro_names[k]}")
        if len(channel_boxes) and overlapping(channel_boxes, boxes[i]).any():
            problems.append(f"{names[i]} lies in a macro channel")
        if len(problems) > before:
            faulty.add(i)
    results["placement"] = not problems
    nearest_text = (f"nearest macro {nearest_macro[0] / units:.3f} um ({nearest_macro[1]}), keep-out {keep_um} um"
                    if macro_names else "no macros")
    lines.append(f"{'PASS' if not problems else 'FAIL'} placement: {len(spares) - len(faulty)} of "
                 f"{len(spares)} cells in a row, on its grid and orientation, "
                 f"overlapping nothing and outside {len(channels)} macro channels; {nearest_text}")
    details(lines, problems)

    # REACH
    problems = []
    logic = np.array([not is_macro[i] and not masters[i].startswith(NOT_LOGIC) and not SPARE.match(names[i])
                      for i in range(count)])
    logic_index = np.flatnonzero(logic)
    centres = (boxes[:, :2] + boxes[:, 2:]) / 2
    flops = [(number, i) for number in sorted(clusters, key=int) for i in clusters[number]
             if masters[i].startswith("SDFH")]
    if not flops or not len(logic_index):
        raise InputError("no cluster flop or no logic cell")
    flop_centres = centres[[i for _, i in flops]]
    points = centres[logic_index]
    distance = np.full(len(points), np.inf)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        distance[start:start + 4096] = np.abs(block[:, None, :] - flop_centres[None, :, :]).sum(axis=2).min(axis=1)
    distance /= units
    plain = [names[i].replace("\\", "") for i in logic_index]
    control = np.array([name.startswith(tuple(control_units)) for name in plain])
    in_channel = np.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in channels:
        in_channel |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    # A control cell in a channel takes the channel's reach, because no spare
    # may stand in the channel. It is reported as a group of its own.
    groups = {"other": (~control & ~in_channel, "other"), "control": (control & ~in_channel, "control"),
              "channel": (~control & in_channel, "channel"),
              "control in channels": (control & in_channel, "channel")}
    figures = []
    for group, (mask, limit_name) in groups.items():
        limit = limits[limit_name]
        if not mask.any():
            figures.append(f"{group} none")
            continue
        worst = int(np.argmax(np.where(mask, distance, -1)))
        over = int((mask & (distance > limit + 1e-9)).sum())
        figures.append(f"{group} {distance[worst]:.2f} of {limit} um ({plain[worst]})")
        if over:
            problems.append(f"{over} {group} cells beyond {limit} um, the farthest {plain[worst]} "
                            f"at {distance[worst]:.2f} um")
    lanes = []
    for prefix in lane_units:
        members = np.array([name.startswith(prefix) for name in plain])
        if not members.any():
            problems.append(f"no cells of {prefix}")
            continue
        outline = boxes[logic_index[members]]
        x0, y0 = outline[:, 0].min(), outline[:, 1].min()
        x1, y1 = outline[:, 2].max(), outline[:, 3].max()
        held = [number for (number, _), (cx, cy) in zip(flops, flop_centres)
                if x0 <= cx <= x1 and y0 <= cy <= y1]
        if held:
            lanes.append(f"{prefix.rstrip('.')} c{'/c'.join(held)}")
        else:
            problems.append(f"no cluster flop inside the cells of {prefix.rstrip('.')}")
    if in_use:
        free = [k for k, (_, i) in enumerate(flops) if names[i] not in in_use]
        left = np.full(len(points), np.inf)
        for start in range(0, len(points), 4096):
            block = points[start:start + 4096]
            left[start:start + 4096] = np.abs(block[:, None, :] - flop_centres[free][None, :, :]).sum(axis=2).min(axis=1)
        left /= units
        notes = []
        for group, (mask, limit_name) in groups.items():
            if mask.any():
                worst = int(np.argmax(np.where(mask, left, -1)))
                notes.append(f"{group} {left[worst]:.2f} um ({int((mask & (left > limits[limit_name] + 1e-9)).sum())} "
                             f"beyond {limits[limit_name]} um)")
        lines.append(f"note: reach of the {len(free)} spare flops not in use: {', '.join(notes)}")
    results["reach"] = not problems
    lines.append(f"{'PASS' if not problems else 'FAIL'} reach: {len(points)} logic cells "
                 f"({int(control.sum())} control, {int(in_channel.sum())} in channels), "
                 f"{len(flops)} cluster flops; largest distance {', '.join(figures)}; lanes {', '.join(lanes) or 'none'}")
    details(lines, problems)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a final layout against their plan")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--in-use", help="the spares that a change took, one name a line")
    args = parser.parse_args()

    lines = ["# generated by scripts/check_spares.py",
             f"plan {args.plan}, {len(args.lef)} LEF files"]
    results = {}
    try:
        run(args, lines, results)
    except InputError as error:
        lines.append(f"FAIL input: {error}")
    for check in CHECKS:
        if check not in results:
            results[check] = False
            lines.append(f"FAIL {check}: not run")
    passed = sum(results.values())
    lines.append(f"{passed} passed, {len(results) - passed} failed")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
