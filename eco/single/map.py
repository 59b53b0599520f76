#!/usr/bin/env python3
"""Map release 1.3's single-shot patch onto release 1.2's spare cells.

Reads the patch as cells with their pins (eco/single/fix.toml) and release
1.2's final DEF, takes a free spare of each cell's kind, nearest to the pins
that it taps and drives, and writes the pin edits, the nets that they change,
the scan chain list with the used spare flops in it, and a report.
"""

import argparse
import math
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"map.py: {message}")


def plain(name):
    return name.replace("\\", "")


# LAYOUT
class Layout:
    def __init__(self, def_file, lefs):
        self.sizes = {}
        for lef in lefs:
            macro = None
            for line in open(lef):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
        text = open(def_file).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            fail("the DEF gives no units")
        scale = float(units.group(1))
        self.cells = {}  # plain name -> (DEF name, master, x, y)
        section = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S)
        if not section:
            fail("the DEF has no COMPONENTS section")
        for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1)):
            name, master, x, y = match.groups()
            width, height = self.sizes.get(master, (0.0, 0.0))
            self.cells[plain(name)] = (name, master, int(x) / scale + width / 2, int(y) / scale + height / 2)
        self.nets = {}  # plain net name -> (DEF name, [(plain cell, pin)])
        self.pin_net = {}  # (plain cell, pin) -> plain net name
        section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
        if not section:
            fail("the DEF has no NETS section")
        for statement in section.group(1).split(";\n"):
            statement = statement.strip()
            match = re.match(r"- (\S+)", statement)
            if not match:
                continue
            header = statement.split("+", 1)[0]
            pins = [(plain(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", header) if cell != "PIN"]
            name = plain(match.group(1))
            self.nets[name] = (match.group(1), pins)
            for pin in pins:
                self.pin_net[pin] = name

    def where(self, cell):
        if cell not in self.cells:
            fail(f"no cell {cell}")
        return self.cells[cell][2:]

    def net_points(self, net):
        return [self.where(cell) for cell, _ in self.nets[net][1] if cell in self.cells]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# PATCH
OUTPUT = {"sdfhx1": "QN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fix", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains-in", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--in-use", required=True, help="the spares taken, one name a line")
    parser.add_argument("--avoid", help="spares not to take, one name a line")
    parser.add_argument("--net-prefix", default="eco_single_")
    args = parser.parse_args()

    fix = tomllib.load(open(args.fix, "rb"))
    layout = Layout(args.def_file, args.lef)
    cells = fix["cell"]
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        fail("a cell name is given twice")

    def existing(reference):
        if "/" in reference:
            cell, pin = reference.rsplit("/", 1)
            if (cell, pin) not in layout.pin_net:
                fail(f"no net on {reference}")
            return layout.pin_net[(cell, pin)]
        if reference not in layout.nets:
            fail(f"no net {reference}")
        return reference

    # FREE SPARES
    # A spare is free while its inputs are on its cluster's tie net and its
    # output drives nothing.
    free = {}
    for name, (_, master, x, y) in layout.cells.items():
        match = re.match(r"spare_c(\d+)_([a-z0-9]+)_\d+$", name)
        if not match or match.group(2).startswith("tie"):
            continue
        tie = f"spare_c{match.group(1)}_tie_lo"
        pins = [pin for (cell, pin) in layout.pin_net if cell == name]
        inputs_tied = all(layout.pin_net[(name, pin)] == tie for pin in pins if pin not in ("Y", "QN"))
        if inputs_tied and (name, OUTPUT.get(match.group(2), "Y")) not in layout.pin_net:
            free.setdefault(match.group(2), []).append(name)

    avoid = set()
    if args.avoid:
        avoid = {line.strip() for line in open(args.avoid) if line.strip() and not line.startswith("#")}
    for kind in free:
        free[kind] = [spare for spare in free[kind] if spare not in avoid]

    # ESTIMATED PLACES
    # A cell's place is first the centre of the pins of release 1.2 that its
    # nets reach, then the mean of its neighbours' for a cell with none.
    def pin_nets(cell):
        return {pin: value for pin, value in cell["pins"].items() if not value.startswith("@")}

    anchors = {}
    neighbours = {name: set() for name in names}
    for cell in cells:
        points = []
        for pin, value in pin_nets(cell).items():
            if value in names:
                neighbours[cell["name"]].add(value)
                neighbours[value].add(cell["name"])
            else:
                points += layout.net_points(existing(value))
        for load in cell.get("loads", []):
            points.append(layout.where(load.rsplit("/", 1)[0]))
        if points:
            anchors[cell["name"]] = centroid(points)
    estimate = dict(anchors)
    for _ in range(len(names)):
        for name in names:
            if name not in anchors and any(other in estimate for other in neighbours[name]):
                estimate[name] = centroid([estimate[other] for other in neighbours[name] if other in estimate])
    if len(estimate) != len(names):
        fail("a cell reaches no net of release 1.2")

    # CHOICE OF SPARES
    chosen = {}

    def place(name):
        return layout.where(chosen[name]) if name in chosen else estimate[name]

    def cost(cell, spare):
        here = layout.where(spare)
        total = 0.0
        for pin, value in pin_nets(cell).items():
            if value in names:
                total += distance(here, place(value))
            else:
                total += min(distance(here, point) for point in layout.net_points(existing(value)))
        for load in cell.get("loads", []):
            total += distance(here, layout.where(load.rsplit("/", 1)[0]))
        for other in names:
            if cell["name"] in pin_nets(next(c for c in cells if c["name"] == other)).values():
                total += distance(here, place(other))
        return total

    # Flops first, since every gate around them follows their places
    order = [cell for cell in cells if cell["kind"] == "sdfhx1"] + [cell for cell in cells if cell["kind"] != "sdfhx1"]
    for cell in order:
        candidates = [spare for spare in free.get(cell["kind"], []) if spare not in chosen.values()]
        if not candidates:
            fail(f"no free spare of kind {cell['kind']} for {cell['name']}")
        chosen[cell["name"]] = min(candidates, key=lambda spare: (cost(cell, spare), spare))

    # CHOICES BY DISTANCE
    def nearest_net(point, nets):
        def reach(net):
            return min(distance(point, p) for p in layout.net_points(net))
        return min(nets, key=lambda net: (reach(net), net))

    def clock_leaves(clock):
        pattern = re.compile(r"clknet_leaf_\d+_" + re.escape(clock) + "$")
        return [net for net in layout.nets if pattern.match(net)]

    def resolve(cell, value):
        here = layout.where(chosen[cell["name"]])
        if value in names:
            return args.net_prefix + value
        if value == "@reset_n":
            return nearest_net(here, fix["choices"]["reset_n"])
        if value.startswith("@clock:"):
            leaves = clock_leaves(value.split(":", 1)[1])
            if not leaves:
                fail(f"no leaf net of {value}")
            # The leaf buffer, not the sinks, sets the wire to a new sink
            def driver(net):
                drivers = [c for c, pin in layout.nets[net][1] if pin == "Y" and c in layout.cells]
                return layout.where(drivers[0]) if drivers else layout.net_points(net)[0]
            return min(leaves, key=lambda net: (distance(here, driver(net)), net))
        return existing(value)

    # SCAN CHAINS
    chains = {}
    for line in open(args.chains_in):
        words = line.split()
        if len(words) != 4:
            fail(f"unread chain line '{line.strip()}'")
        chains.setdefault(words[0], []).append([words[2], words[3]])
    core_flops = [plain(member[1]) for members in chains.values() for member in members if member[0] == "core_clk"]

    # EDITS
    edits = []
    changed = set()
    report = []
    tie_nets = set()

    def move(cell_name, pin, net):
        old = layout.pin_net.get((cell_name, pin))
        if old:
            edits.append(("disconnect", layout.cells[cell_name][0], pin))
            changed.add(old)
            if old.startswith("spare_c") and old.endswith("_tie_lo"):
                tie_nets.add(old)
        edits.append(("connect", layout.cells[cell_name][0], pin, net_def_name(net)))
        changed.add(net)

    new_nets = [args.net_prefix + name for name in names]

    def net_def_name(net):
        return net if net in new_nets else layout.nets[net][0]

    for net in new_nets:
        edits.append(("net", net))
    report.append("cell              spare                  cluster  to its nets (um)")
    for cell in cells:
        spare = chosen[cell["name"]]
        here = layout.where(spare)
        reaches = []
        for pin, value in sorted(cell["pins"].items()):
            net = resolve(cell, value)
            move(spare, pin, net)
            if value in names:
                reaches.append(f"{pin} {distance(here, place(value)):.1f}")
            else:
                reaches.append(f"{pin} {min(distance(here, p) for p in layout.net_points(net)):.1f} ({net})")
        output = OUTPUT.get(cell["kind"], "Y")
        move(spare, output, args.net_prefix + cell["name"])
        for load in cell.get("loads", []):
            load_cell, load_pin = load.rsplit("/", 1)
            move(load_cell, load_pin, args.net_prefix + cell["name"])
            reaches.append(f"load {load} {distance(here, layout.where(load_cell)):.1f}")
        if cell["kind"] == "sdfhx1":
            after = min(core_flops, key=lambda flop: (distance(here, layout.where(flop)), flop))
            scan_in = layout.pin_net[(after, "SI")]
            scan_enable = layout.pin_net[(after, "SE")]
            move(spare, "SI", scan_in)
            move(spare, "SE", scan_enable)
            move(after, "SI", args.net_prefix + cell["name"])
            reaches.append(f"scan ahead of {after} {distance(here, layout.where(after)):.1f}")
            for chain, members in chains.items():
                index = next((i for i, member in enumerate(members) if plain(member[1]) == after), None)
                if index is not None:
                    members.insert(index, ["core_clk", spare])
                    reaches.append(f"chain {chain}")
        cluster = re.match(r"spare_c(\d+)_", spare).group(1)
        report.append(f"{cell['name']:<17} {spare:<22} c{cluster:<7} " + ", ".join(reaches))

    # The driver of each moved load's old net must stay, and every new net
    # must have a driver and a load.
    for net in new_nets:
        pins = [edit for edit in edits if edit[0] == "connect" and edit[3] == net]
        if len(pins) < 2:
            fail(f"new net {net} has {len(pins)} pins")

    with open(args.edits, "w") as stream:
        stream.write("# Generated by eco/single/map.py from eco/single/fix.toml and release 1.2's final DEF\n")
        for edit in edits:
            stream.write("\t".join(edit) + "\n")
    with open(args.nets, "w") as stream:
        for net in sorted(changed):
            stream.write(net_def_name(net) + "\n")
    with open(args.in_use, "w") as stream:
        stream.write("# generated by eco/single/map.py: the spares that the change takes\n")
        for name in sorted(chosen.values()):
            stream.write(name + "\n")
    with open(args.chains_out, "w") as stream:
        for chain, members in chains.items():
            for position, (clock, name) in enumerate(members):
                stream.write(f"{chain} {position} {clock} {name}\n")

    tapped = sorted(net for net in changed if net not in new_nets and net not in tie_nets)
    report += [
        "",
        f"spares used: {len(chosen)}",
        f"new nets: {len(new_nets)}",
        f"tapped nets: {len(tapped)} ({' '.join(tapped)})",
        f"tie nets that lose pins: {len(tie_nets)} ({' '.join(sorted(tie_nets))})",
        f"nets with changed pins: {len(changed)}",
    ]
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
