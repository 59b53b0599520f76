#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from the changed synthesis and the layout.

Registers are paired by name between the routed layout and the synthesis of
the changed RTL. Both netlists are simulated on the same random values of
registers and ports, and a register input whose values differ is a changed
root. Its new cone is copied into the layout down to the layout nets whose
values equal those of a net of the cone. Names of gates and nets are never
trusted, since timing repair may have rebuilt the logic behind them. The
result is a list of edits for the layout session to apply. Equal values are
not a proof: the equivalence check of the patched layout is.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
from collections import Counter

import numpy


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        # The layout keeps the brackets of an escaped name escaped, and
        # a bit select after the name plain.
        if token.startswith("\\"):
            token = token[1:].replace("[", "\\[").replace("]", "\\]")
        yield token


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}      # net -> (instance, pin), or ("", port)
        self.loads = {}        # net -> [(instance, pin)]
        self.aliases = {}      # port -> net
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0
        count = len(stream)
        while position < count:
            token = stream[position]
            if token in ("module",):
                while stream[position] != ";":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                direction = token
                position += 1
                width = None
                if stream[position] == "[":
                    high = int(stream[position + 1])
                    low = int(stream[position + 3])
                    width = (high, low)
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                for name in names:
                    bits = [name]
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        bits = ["%s[%d]" % (name, bit) for bit in range(width[1], width[0] + step, step)]
                    if direction == "input":
                        self.inputs.update(bits)
                    elif direction == "output":
                        self.outputs.update(bits)
                continue
            # Output ports joined to a net of another name, as for scan_out
            if token == "assign":
                self.aliases[stream[position + 1]] = stream[position + 3]
                position += 5
                continue
            if token == "endmodule":
                position += 1
                continue
            master = token
            name = stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise SystemExit("%s: cannot read %s near %s" % (path, name, stream[position:position + 5]))
                pin = stream[position + 1]
                if stream[position + 3] == ")":
                    position += 4
                    continue
                if stream[position + 3] == "{":
                    position += 4
                    bits = []
                    while stream[position] != "}":
                        if stream[position] != ",":
                            net = stream[position]
                            if stream[position + 1] == "[":
                                net = "%s[%s]" % (net, stream[position + 2])
                                position += 3
                            bits.append(net)
                        position += 1
                    for index, net in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = net
                    position += 2
                    continue
                net = stream[position + 3]
                if stream[position + 4] == "[":
                    net = "%s[%s]" % (net, stream[position + 5])
                    position += 3
                pins[pin] = net
                position += 5
            position += 2
            self.cells[name] = (master, pins)

    def connect(self, directions):
        for port in self.inputs:
            self.drivers[port] = ("", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions.output(master, pin):
                    if net in self.drivers:
                        raise SystemExit("net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# CELL LIBRARY
class Directions:
    """Pin directions and kinds of the cells, from their LEF."""

    def __init__(self, lefs):
        self.pins = {}
        self.classes = {}
        for path in lefs:
            macro = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None:
                    self.classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def output(self, master, pin):
        try:
            return self.pins[master][pin] == "OUTPUT"
        except KeyError:
            raise SystemExit("no direction for %s/%s" % (master, pin))


FUNCTION = re.compile(r"^(.*?)x(?:p?\d+)(?:p\d+)?f?_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "clk"}


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def register_name(instance):
    return instance.split("$")[0]


def is_state(master, directions):
    return SEQUENTIAL.match(function(master)) or directions.classes.get(master) == "BLOCK"


# CELL FUNCTIONS
class Functions:
    """Output functions of the combinational cells, from their Liberty."""

    def __init__(self, paths):
        self.table = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = None
            pin = None
            with opener(path, "rt") as stream:
                for line in stream:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        text = re.sub(r"\b([01])\b", r"CONSTANT\1", text)
                        self.table[(cell, pin)] = compile(text, "%s/%s" % (cell, pin), "eval")

    def evaluate(self, master, pin, inputs, ones):
        code = self.table.get((master, pin))
        if code is None:
            raise SystemExit("no function for %s/%s" % (master, pin))
        names = dict(inputs)
        names["CONSTANT0"] = ones ^ ones
        names["CONSTANT1"] = ones
        return eval(code, {}, names)


# SIMULATION
# Every register output, macro output and port gets the same random words in
# both netlists, and each net's words are hashed. Equal hashes stand for
# equal functions.
WORDS = 256


class Simulation:
    def __init__(self, netlist, directions, functions, seed_of):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.seed_of = seed_of
        self.values = {}
        self.levels = {}
        self.ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)

    def leaf(self, key):
        return self.seed_of(key)

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            self.levels[current] = 0
            if driver is None:
                values[current] = self.ones ^ self.ones
                stack.pop()
                continue
            instance, pin = driver
            if instance == "":
                values[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[instance]
            if is_state(master, self.directions):
                values[current] = self.leaf(("state", register_name(instance), pin))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if not self.directions.output(master, p)]
            missing = [n for _, n in inputs if n not in values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("combinational loop near %s" % current)
                stack.extend(missing)
                continue
            values[current] = self.functions.evaluate(master, pin, [(p, values[n]) for p, n in inputs], self.ones)
            step = 0 if function(master) == "BUF" else 1
            self.levels[current] = step + max([self.levels[n] for _, n in inputs] or [0])
            stack.pop()
        return values[net]

    def level(self, net):
        """Gates between a net and the registers and ports on its longest path, buffers aside."""
        self.value(net)
        return self.levels[net]

    def digest(self, net):
        return hashlib.blake2b(self.value(net).tobytes(), digest_size=16).digest()


def roots(netlist, directions):
    """Register and macro inputs other than clocks, and output ports, by name."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_state(master, directions):
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS or directions.output(master, pin):
                continue
            found[(register_name(name), pin)] = net
    for port in netlist.outputs:
        found[("", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that the layout drives otherwise, such as scan outputs")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = Directions(options.lef)
    changed = Netlist(options.changed)
    layout = Netlist(options.layout)
    for netlist in (changed, layout):
        netlist.connect(directions)

    functions = Functions(options.liberty)
    random = numpy.random.default_rng(1)
    leaves = {}

    def seed_of(key):
        if key not in leaves:
            leaves[key] = random.integers(0, 2**64, size=WORDS, dtype=numpy.uint64)
        return leaves[key]

    layout_simulation = Simulation(layout, directions, functions, seed_of)
    changed_simulation = Simulation(changed, directions, functions, seed_of)
    ignored = lambda key: key[0] == "" and any(fnmatch.fnmatch(key[1], pattern) for pattern in options.ignore_port)
    layout_roots = {key: net for key, net in roots(layout, directions).items() if not ignored(key)}
    changed_roots = {key: net for key, net in roots(changed, directions).items() if not ignored(key)}

    # Every layout net by its values, the first one found
    layout_by_digest = {}
    for key, net in sorted(layout_roots.items()):
        layout_simulation.value(net)
    for net in sorted(layout_simulation.values):
        layout_by_digest.setdefault(layout_simulation.digest(net), net)

    # CHANGED ROOTS
    changed_registers = set(register for register, pin in changed_roots)
    removed = sorted(set(register for register, pin in layout_roots) - changed_registers)
    if removed:
        raise SystemExit("registers or ports gone from the changed design: %s" % removed[:10])
    changed_list = []
    for key, net in sorted(changed_roots.items()):
        digest = changed_simulation.digest(net)
        if key not in layout_roots:
            changed_list.append((key, net, "new"))
        elif layout_simulation.digest(layout_roots[key]) != digest:
            changed_list.append((key, net, "changed"))

    # LAYOUT NAMES
    layout_registers = {}
    for name, (master, pins) in layout.cells.items():
        if is_state(master, directions):
            layout_registers[register_name(name)] = name

    def layout_net_of_port(port):
        net = port
        loads = layout.loads.get(net, [])
        if len(loads) == 1:
            instance, _ = loads[0]
            master, pins = layout.cells[instance]
            if function(master) == "BUF":
                for pin, out in pins.items():
                    if directions.output(master, pin):
                        return out
        return net

    # COPY
    edits = []
    added = Counter()
    created_nets = {}
    created_cells = {}
    new_registers = []

    def new_net(changed_net):
        if changed_net not in created_nets:
            name = options.prefix + changed_net
            created_nets[changed_net] = name
            edits.append(("net", name))
        return created_nets[changed_net]

    # A layout net serves only where it lies no deeper in the layout than
    # the changed net in the changed logic, buffers aside, so that the copied
    # cone keeps the depth that the changed synthesis gave it.
    def shared(changed_net):
        """The layout net with the values of a changed net, or None."""
        digest = changed_simulation.digest(changed_net)
        if digest not in layout_by_digest:
            return None
        layout_net = layout_by_digest[digest]
        if layout_simulation.level(layout_net) > changed_simulation.level(changed_net):
            return None
        return layout_net

    def needs_copy(changed_net):
        instance, _ = changed.drivers[changed_net]
        if instance == "" or instance in created_cells:
            return False
        if is_state(changed.cells[instance][0], directions):
            return False
        return shared(changed_net) is None

    def mapped(changed_net):
        """The layout net that carries a net of the changed synthesis."""
        driver = changed.drivers.get(changed_net)
        if driver is None:
            raise SystemExit("net %s of the changed netlist has no driver" % changed_net)
        instance, pin = driver
        if instance == "":
            return layout_net_of_port(pin)
        master, pins = changed.cells[instance]
        if is_state(master, directions):
            name = register_name(instance)
            if name in layout_registers:
                return layout.cells[layout_registers[name]][1][pin]
            needed.add(name)
            return new_net(changed_net)
        net = shared(changed_net)
        if net is not None:
            return net
        if changed_net in created_nets:
            return created_nets[changed_net]
        copy(instance)
        return created_nets[changed_net]

    def copy(instance):
        stack = [instance]
        while stack:
            current = stack[-1]
            if current in created_cells:
                stack.pop()
                continue
            master, pins = changed.cells[current]
            pending = [changed.drivers[net][0] for pin, net in pins.items()
                       if not directions.output(master, pin) and needs_copy(net)]
            if pending:
                stack.extend(pending)
                continue
            name = options.prefix + current
            created_cells[current] = name
            edits.append(("cell", name, master))
            added[function(master)] += 1
            for pin, net in sorted(pins.items()):
                if directions.output(master, pin):
                    edits.append(("pin", name, pin, new_net(net)))
                else:
                    edits.append(("pin", name, pin, mapped(net)))
            stack.pop()

    # A new register comes only if a copied cone reads it. Registers that
    # drive nothing are left out, as the flow's repair left them out of the
    # layout of release 1.0.
    needed = set()
    done = set()
    work = [item for item in changed_list if item[2] == "changed"]
    unused = [item for item in changed_list if item[2] == "new"]
    while work:
        (register, pin), net, kind = work.pop(0)
        if register == "":
            raise SystemExit("the cone of output port %s changed, which this patch does not handle" % pin)
        target = mapped(net)
        if register in layout_registers:
            instance = layout_registers[register]
        else:
            instance = [name for name in changed.cells if register_name(name) == register][0]
        edits.append(("root", instance, pin, target))
        done.add((register, pin))
        for item in list(unused):
            if item[0][0] in needed:
                unused.remove(item)
                work.append(item)
                if item[0][0] not in new_registers:
                    new_registers.append(item[0][0])
    left_out = sorted(set(item[0][0] for item in unused))
    changed_list = [item for item in changed_list if item[0] in done]

    # New registers: their cells and outputs, from the changed synthesis
    for register in new_registers:
        instance = [name for name in changed.cells if register_name(name) == register][0]
        master, pins = changed.cells[instance]
        edits.append(("register", instance, master))
        for pin, net in sorted(pins.items()):
            if directions.output(master, pin):
                edits.append(("pin", instance, pin, new_net(net)))
            elif pin in CLOCK_PINS:
                source, _ = changed.drivers[net]
                if source == "":
                    edits.append(("clock", instance, pin, "port", net))
                else:
                    gate = layout_registers.get(register_name(source))
                    if gate is None:
                        raise SystemExit("the clock gate of %s is not in the layout" % instance)
                    edits.append(("clock", instance, pin, "gate", gate))

    # Created nets first, then cells, so that every edit finds its objects
    order = {"net": 0, "register": 1, "cell": 1, "pin": 2, "clock": 3, "root": 4}
    edits.sort(key=lambda edit: order[edit[0]])
    with open(options.edits, "w") as stream:
        stream.write("# Generated by eco/holdoff/cone_patch.py from %s and %s\n" % (options.changed, options.layout))
        for edit in edits:
            stream.write("\t".join(edit) + "\n")

    with open(options.report, "w") as stream:
        stream.write("changed register inputs: %d\n" % sum(1 for item in changed_list if item[2] == "changed"))
        stream.write("new register inputs: %d\n" % sum(1 for item in changed_list if item[2] == "new"))
        stream.write("new registers: %d\n" % len(new_registers))
        stream.write("registers left out, since they drive nothing: %s\n" % (", ".join(left_out) or "none"))
        stream.write("gates copied: %d\n" % sum(added.values()))
        for kind, count in sorted(added.items()):
            stream.write("  %-10s %d\n" % (kind, count))
        stream.write("\nregister inputs\n")
        for (register, pin), net, kind in changed_list:
            stream.write("  %-8s %s/%s\n" % (kind, register, pin))
    print(open(options.report).read())


if __name__ == "__main__":
    main()
