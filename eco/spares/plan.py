#!/usr/bin/env python3
"""Place the spare-cell clusters of release 1.2 on release 1.1's final layout.

Reads the plan (eco/spares/plan.toml), the final DEF of release 1.1, the
cells' LEF and the LVT Liberty of the slow and typical corners. It derives the
reaches from the plan's delay budgets and stops unless they equal the plan's
figures, chooses cluster places that bring every logic cell within its reach
of a cluster, puts each cluster's cells into free sites next to its flop, and
writes:

  --placement  one line per spare: cluster, name, master, x, y (DBU), orient
  --fill       the fill cells that lie under a spare, one name per line
  --report     the derivation, the clusters and the reach that they give
"""

import argparse
import gzip
import math
import re
import sys
import tomllib

import numpy as np

FILL = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")


def fail(message):
    sys.exit(f"plan.py: {message}")


# LEF AND DEF
def read_lef_sizes(paths):
    """Each cell's size, and the cells with shapes of their own on M2."""
    sizes = {}
    on_m2 = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["LAYER", "M2"]:
                    on_m2.add(name)
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes, on_m2


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5),
                     int(match.group(6)), int(match.group(7))))
    if not rows:
        fail("DEF has no rows")
    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            fail(f"unparsed component: {statement[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            fail(f"component without a place: {words[1]}")
        components.append((words[1].replace("\\", ""), words[2], int(placed.group(2)),
                           int(placed.group(3)), placed.group(4)))
    return units, die, rows, components, text


SEGMENT = re.compile(r"(?:ROUTED|NEW) (M1|M2)(?: TAPER)? \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \))?")


def low_wires(text):
    """Rectangles of the M1 and M2 wires, vias' landings and patches of the
    routed nets, by layer, in DBU (a half-width margin at each end)."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail("DEF has no NETS section")
    shapes = {"M1": [], "M2": []}
    half = 9
    for match in SEGMENT.finditer(nets.group(1)):
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        y2 = y1 if y2 in (None, "*") else int(y2)
        shapes[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


# LIBERTY
def liberty_cells(paths, wanted, slopes=True):
    """Leakage (pW, the default state) and slope (ps/fF) of each wanted cell."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for name in wanted:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            found[name] = (default_leakage(body, name), slope(body, name) if slopes else None)
    missing = [name for name in wanted if name not in found]
    if missing:
        fail(f"cells not in the Liberty files: {' '.join(missing)}")
    return found


def default_leakage(body, name):
    for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
        if "when" not in group.group(1) and "related_pg_pin : VDD" in group.group(1):
            return float(re.search(r"value : ([0-9.eE+-]+)", group.group(1)).group(1))
    fail(f"no default leakage for {name}")


def table(body, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                      r"\s*values \((.*?)\);", body, re.S)
    if not match:
        return None
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def slope(body, name):
    """Mean of the rise and fall delay slopes against load, at an input slew of
    20 ps, between the loads of 5.76 and 11.52 fF, on the first output arc."""
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        found = table(body, kind)
        if not found:
            fail(f"no {kind} table for {name}")
        slews, loads, rows = found
        i = min(range(len(slews)), key=lambda k: abs(slews[k] - 20.0))
        a = min(range(len(loads)), key=lambda k: abs(loads[k] - 5.76))
        b = min(range(len(loads)), key=lambda k: abs(loads[k] - 11.52))
        if a == b:
            fail(f"{kind} table of {name} has no two loads to take a slope from")
        slopes.append((rows[i][b] - rows[i][a]) / (loads[b] - loads[a]))
    return sum(slopes) / len(slopes)


# REACH
def reach(budget, r, c, k_driver, k_spare):
    """Length R of each of a fix's two wires whose delay is the budget:
    c (k_driver + k_spare) R + r c R^2 = budget (Elmore, both wires of R)."""
    a, b = r * c, c * (k_driver + k_spare)
    return (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)


def floor_half(value):
    return math.floor(value * 2) / 2


# KEEP-OUTS
def keep_out_boxes(macros, units, keep_um, gap_um):
    keep = keep_um * units
    gap = gap_um * units
    boxes = [(x0 - keep, y0 - keep, x1 + keep, y1 + keep) for x0, y0, x1, y1 in macros]
    channels = []
    for i, (ax0, ay0, ax1, ay1) in enumerate(macros):
        for bx0, by0, bx1, by1 in macros[i + 1:]:
            # side by side, facing across a vertical channel
            low, high = max(ay0, by0), min(ay1, by1)
            if high > low:
                left, right = (ax1, bx0) if ax1 <= bx0 else (bx1, ax0)
                if 0 <= right - left <= gap:
                    channels.append((left, low, right, high))
            # stacked, facing across a horizontal channel
            low, high = max(ax0, bx0), min(ax1, bx1)
            if high > low:
                bottom, top = (ay1, by0) if ay1 <= by0 else (by1, ay0)
                if 0 <= top - bottom <= gap:
                    channels.append((low, bottom, high, top))
    return boxes, channels


def inside(points, box):
    x0, y0, x1, y1 = box
    return (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slow", action="append", required=True, help="slow-corner Liberty")
    parser.add_argument("--typical", action="append", required=True, help="typical-corner Liberty")
    parser.add_argument("--avoid", help="sites where a spare's pins were shut in by wires: x y master (DBU)")
    parser.add_argument("--placement", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = tomllib.load(open(args.plan, "rb"))
    suffix = "_ASAP7_75t_" + plan["flavour"]
    cluster = []
    for entry in plan["cell"]:
        cluster += [entry["master"]] * entry["count"]
    tie_low, tie_high = plan["tie"]["low"], plan["tie"]["high"]
    flop = cluster[0]
    if not flop.startswith("SDF"):
        fail("the first cell of a cluster must be its flop")

    sizes, on_m2 = read_lef_sizes(args.lef)
    units, die, rows, components, def_text = read_def(args.def_file)
    for master in cluster + [tie_low, tie_high]:
        if master + suffix not in sizes:
            fail(f"no LEF for {master + suffix}")
    site = rows[0][5]
    height = round(sizes[flop + suffix][1] * units)

    # DERIVATION OF THE REACHES
    masters = {}
    for name, master, x, y, orient in components:
        if master in sizes and not PHYSICAL.match(master) and sizes[master][1] * units <= height:
            masters[master] = masters.get(master, 0) + 1
    driver = max(masters, key=masters.get)
    gates = sorted(set(cluster[1:]))
    slow = liberty_cells(args.slow, [driver] + [g + suffix for g in gates])
    k_driver = slow[driver][1]
    weakest = max(gates, key=lambda g: slow[g + suffix][1])
    k_spare = slow[weakest + suffix][1]
    rc = plan["reach"]
    r, c = rc["wire_resistance_kohm_per_um"], rc["wire_capacitance_ff_per_um"]
    reach_um = floor_half(reach(rc["budget_ps"], r, c, k_driver, k_spare))
    control_um = floor_half(reach(rc["control_budget_ps"], r, c, k_driver, k_spare))

    # SITES: -1 no row or kept out, 0 free, 1 fill, 2 a cell
    columns = die[2] // site
    levels = die[3] // height
    state = np.full((levels, columns), -1, dtype=np.int8)
    orient_of = {}
    for name, x0, y, orient, count, step in rows:
        if step != site or y % height or x0 % site:
            fail(f"row {name} is off the site grid")
        state[y // height, x0 // site:x0 // site + count] = 0
        orient_of[y // height] = orient
    owner = {}
    macros = []
    logic = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF for {master}")
        w, h = (round(v * units) for v in sizes[master])
        if h > height:
            macros.append((x, y, x + w, y + h))
            continue
        level, first, last = y // height, x // site, (x + w) // site
        if FILL.match(master):
            state[level, first:last] = np.maximum(state[level, first:last], 1)
            for column in range(first, last):
                owner[(level, column)] = name
        else:
            state[level, first:last] = 2
            if not PHYSICAL.match(master):
                logic.append((name, x + w / 2, y + h / 2))
    boxes, channels = keep_out_boxes(macros, units, plan["keep_out"]["macro_um"],
                                     plan["keep_out"]["channel_gap_um"])
    site_x = (np.arange(columns) * site + site / 2)
    for box in boxes + channels:
        x0, y0, x1, y1 = box
        first = max(0, int(math.floor(x0 / site)))
        last = min(columns, int(math.ceil(x1 / site)))
        bottom = max(0, int(math.floor(y0 / height)))
        top = min(levels, int(math.ceil(y1 / height)))
        state[bottom:top, first:last] = np.where(state[bottom:top, first:last] >= 0, 2,
                                                 state[bottom:top, first:last])

    # WIRES OVER THE FREE SITES
    # A spare's pins are on M1, and the flop's and the XOR's have M2 shapes as
    # well. Release 1.1's wires stay where they are, so a site under an M1 wire
    # takes no spare, a cell with M2 shapes goes only where no M2 wire passes
    # over it, and another gate only where at most max_m2_tracks of the row's
    # M2 tracks are taken over it.
    m2_tracks = np.zeros((levels, columns), dtype=np.int8)
    m2_seen = np.zeros((levels, 8, columns), dtype=bool)
    wires = low_wires(def_text)
    for x0, y0, x1, y1 in wires["M1"]:
        state[max(0, y0 // height):min(levels, y1 // height + 1), max(0, x0 // site):min(columns, x1 // site + 1)] = 2
    for x0, y0, x1, y1 in wires["M2"]:
        for level in range(max(0, y0 // height), min(levels, y1 // height + 1)):
            track = min(7, int(((y0 + y1) / 2 - level * height) * 8 // height)) if y1 - y0 < height else None
            first, last = max(0, x0 // site), min(columns, x1 // site + 1)
            if track is None or not 0 <= track < 8:
                m2_seen[level, :, first:last] = True
            else:
                m2_seen[level, track, first:last] = True
    m2_tracks = m2_seen.sum(axis=1)
    max_m2 = plan["keep_out"]["max_m2_tracks"]

    # Sites where an earlier try found a spare's pins shut in by the wires of
    # release 1.1 take no spare.
    avoided = 0
    if args.avoid:
        for line in open(args.avoid):
            if not line.strip() or line.startswith("#"):
                continue
            x, y, master = line.split()
            width = round(sizes[master][0] * units) // site
            state[int(y) // height, int(x) // site:int(x) // site + width] = 2
            avoided += 1

    points = np.array([(x, y) for _, x, y in logic])
    names = [name for name, _, _ in logic]
    in_channel = np.zeros(len(points), dtype=bool)
    for box in channels:
        in_channel |= inside(points, box)
    depth = max(((y1 - y0) for _, y0, _, y1 in channels), default=0) / units
    channel_um = reach_um + math.ceil(depth)
    control = np.array([any(n.startswith(p) for p in rc["control_units"]) for n in names])
    radius = np.where(control, control_um, reach_um) * units
    radius = np.where(in_channel, channel_um * units, radius)

    derived = {"reach_um": reach_um, "control_reach_um": control_um, "channel_reach_um": channel_um}
    differ = [f"{key} = {value} (the plan says {rc[key]})" for key, value in derived.items()
              if abs(rc[key] - value) > 1e-9]
    if differ:
        fail("derived " + ", ".join(differ))

    # CANDIDATE FLOP PLACES: a run of fill as wide as the flop, every micron
    flop_sites = round(sizes[flop + suffix][0] * units) // site
    stride = max(1, units // site)
    candidates = []
    for level in range(levels):
        line = np.where((state[level] == 1) & (m2_tracks[level] == 0), 1, 0)
        column = 0
        while column < columns:
            if line[column] != 1:
                column += 1
                continue
            end = column
            while end < columns and line[end] == 1:
                end += 1
            for first in range(column, end - flop_sites + 1, stride):
                candidates.append((level, first))
            column = end
    if not candidates:
        fail("no free run holds a flop")
    centres = np.array([((first + flop_sites / 2) * site, (level + 0.5) * height)
                        for level, first in candidates])

    # GREEDY COVER
    # The lane zones come first: one cluster in each, nearest its cells' centre.
    uncovered = np.ones(len(points), dtype=bool)
    chosen = []

    def take(index):
        chosen.append(index)
        distance = np.abs(points - centres[index]).sum(axis=1)
        uncovered[distance <= radius] = False

    for prefix in rc["lane_units"]:
        members = np.array([n.startswith(prefix) for n in names])
        if not members.any():
            fail(f"no cells of {prefix}")
        zone = (points[members, 0].min(), points[members, 1].min(),
                points[members, 0].max(), points[members, 1].max())
        centre = points[members].mean(axis=0)
        usable = np.flatnonzero(inside(centres, zone))
        if not len(usable):
            fail(f"no free run in the zone of {prefix}")
        take(usable[np.argmin(np.abs(centres[usable] - centre).sum(axis=1))])

    while uncovered.any():
        open_points = points[uncovered]
        open_radius = radius[uncovered]
        scores = np.zeros(len(centres), dtype=np.int64)
        for start in range(0, len(centres), 256):
            block = centres[start:start + 256]
            distance = np.abs(block[:, None, :] - open_points[None, :, :]).sum(axis=2)
            scores[start:start + 256] = (distance <= open_radius[None, :]).sum(axis=1)
        best = int(np.argmax(scores))
        if scores[best] == 0:
            fail(f"{int(uncovered.sum())} logic cells lie beyond reach of every free run")
        take(best)

    # CLUSTERS: the flop on its run, the other cells in the nearest free runs
    placement = []
    removed = set()

    def claim(level, first, width):
        state[level, first:first + width] = 2
        for column in range(first, first + width):
            if (level, column) in owner:
                removed.add(owner[(level, column)])

    def nearest_run(cx, cy, width, tracks):
        best = None
        centre_level = int(cy // height)
        for level in range(max(0, centre_level - 8), min(levels, centre_level + 9)):
            free = ((state[level] == 1) & (m2_tracks[level] <= tracks)).astype(np.int32)
            if free.sum() < width:
                continue
            fits = np.flatnonzero(np.convolve(free, np.ones(width, dtype=np.int32), "valid") == width)
            if not len(fits):
                continue
            distance = np.abs((fits + width / 2) * site - cx) + abs((level + 0.5) * height - cy)
            k = int(np.argmin(distance))
            if best is None or distance[k] < best[0]:
                best = (distance[k], level, int(fits[k]))
        return best

    clusters = []
    for number, index in enumerate(sorted(chosen, key=lambda i: (candidates[i][0], candidates[i][1]))):
        level, first = candidates[index]
        if not ((state[level, first:first + flop_sites] == 1) & (m2_tracks[level, first:first + flop_sites] == 0)).all():
            found = nearest_run(*centres[index], flop_sites, 0)
            if not found:
                fail(f"no room for the flop of cluster {number}")
            _, level, first = found
        prefix = f"spare_c{number:02d}"
        members = []
        claim(level, first, flop_sites)
        members.append((f"{prefix}_{flop.lower()}_0", flop, level, first))
        cx, cy = (first + flop_sites / 2) * site, (level + 0.5) * height
        counts = {}
        others = sorted(cluster[1:] + [tie_low, tie_high],
                        key=lambda m: -sizes[m + suffix][0])
        for master in others:
            width = round(sizes[master + suffix][0] * units) // site
            found = nearest_run(cx, cy, width, 0 if master + suffix in on_m2 else max_m2)
            if not found:
                fail(f"no room for {master} of cluster {number}")
            _, cell_level, cell_first = found
            claim(cell_level, cell_first, width)
            k = counts.get(master, 0)
            counts[master] = k + 1
            members.append((f"{prefix}_{master.lower()}_{k}", master, cell_level, cell_first))
        for name, master, cell_level, cell_first in members:
            placement.append((number, name, master + suffix, cell_first * site, cell_level * height,
                              orient_of[cell_level]))
        clusters.append((number, cx, cy, members))

    # REACH GIVEN
    flops = np.array([(cx, cy) for _, cx, cy, _ in clusters])
    nearest = np.abs(points[:, None, :] - flops[None, :, :]).sum(axis=2).min(axis=1) / units
    groups = {"other": ~control & ~in_channel, "control": control & ~in_channel, "channel": in_channel}

    with open(args.placement, "w") as out:
        out.write("# generated by eco/spares/plan.py from eco/spares/plan.toml and release 1.1's final DEF\n")
        out.write("# cluster\tname\tmaster\tx\ty\torient\n")
        for row in placement:
            out.write("\t".join(str(v) for v in row) + "\n")
    with open(args.fill, "w") as out:
        out.write("# generated by eco/spares/plan.py: fill cells under the spares\n")
        for name in sorted(removed):
            out.write(name + "\n")

    typical = liberty_cells(args.typical, sorted({m + suffix for m in cluster + [tie_low, tie_high]}), slopes=False)
    leakage = sum(typical[m + suffix][0] for m in cluster + [tie_low, tie_high]) * len(clusters)
    with open(args.report, "w") as out:
        out.write("# generated by eco/spares/plan.py\n")
        out.write(f"sites avoided, where a spare's pins were shut in by wires: {avoided}\n")
        out.write(f"logic cells {len(points)}, in macro channels {int(in_channel.sum())}, "
                  f"in control units {int(control.sum())}\n")
        out.write(f"driver of a tapped net: {driver} (the most common logic cell, {masters[driver]}), "
                  f"slope {k_driver:.3f} ps/fF at SS\n")
        out.write(f"weakest spare gate: {weakest + suffix}, slope {k_spare:.3f} ps/fF at SS\n")
        out.write(f"wire {r} kohm/um, {c} fF/um\n")
        out.write(f"reach {reach_um} um for {rc['budget_ps']} ps, control reach {control_um} um for "
                  f"{rc['control_budget_ps']} ps, deepest channel {depth:.2f} um, channel reach {channel_um} um\n")
        for label, mask in groups.items():
            if mask.any():
                worst = int(np.argmax(np.where(mask, nearest, -1)))
                out.write(f"largest distance to a cluster, {label}: {nearest[worst]:.2f} um ({names[worst]})\n")
        total = len(placement)
        spares = total - 2 * len(clusters)
        out.write(f"clusters {len(clusters)}, spare cells {spares} ({100.0 * spares / len(points):.2f}% of the "
                  f"logic cells), tie cells {2 * len(clusters)}, fill cells removed {len(removed)}\n")
        out.write(f"leakage at TT {leakage / 1e6:.4f} uW ({leakage / len(clusters) / 1e3:.1f} nW a cluster)\n")
        out.write("cluster\tflop x\tflop y\tspan x\tspan y (um)\n")
        for number, cx, cy, members in clusters:
            xs = [first * site for _, _, _, first in members]
            ys = [level * height for _, _, level, _ in members]
            out.write(f"{number}\t{cx / units:.3f}\t{cy / units:.3f}\t{(max(xs) - min(xs)) / units:.2f}\t"
                      f"{(max(ys) - min(ys)) / units:.2f}\n")


if __name__ == "__main__":
    main()
