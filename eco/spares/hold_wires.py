#!/usr/bin/env python3
"""Write a copy of a routed DEF in which every routed net is special.

The router moves the wires of routed nets to make way for new ones. In the
copy, each routed net becomes a special net with the same pins, and its wires,
vias and patches become special wires of the same shapes, which the router
takes as fixed metal. The nets without wires, the spares' tie nets, stay
ordinary nets, and the router routes them alone.

A regular wire runs half its width past each end point; its special copy is
drawn that much longer. A patch becomes a special wire as wide as the patch's
narrow side. Any wiring that this script does not read stops it.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def fail(message):
    sys.exit(f"hold_wires.py: {message}")


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) == 2 and line.startswith("LAYER ") and layer is None:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


def ndr_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if match:
        for rule in match.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", rule)
            if name:
                rules[name.group(1)] = {m.group(1): int(m.group(2))
                                        for m in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


def convert(name, wiring, width_of):
    """Special wiring lines for one net's regular wiring."""
    lines = []
    for element in re.split(r"\bNEW\b", wiring):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        rest = element.split(None, 1)[1] if len(words) > 1 else ""
        taper = False
        if rest.startswith("TAPER"):
            taper = True
            rest = rest[len("TAPER"):]
        points = []
        position = 0
        while True:
            stripped = rest[position:]
            lead = len(stripped) - len(stripped.lstrip())
            match = POINT.match(rest, position + lead)
            if not match:
                break
            x, y = match.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y))
            position = match.end()
        tail = rest[position:].split()
        if not points:
            fail(f"net {name}: a wiring element without points: {element.strip()[:80]}")
        width = width_of(layer, taper)
        via = None
        patch = None
        if tail[:1] == ["RECT"]:
            numbers = re.findall(r"-?\d+", " ".join(tail[1:]))
            if len(numbers) != 4 or len(points) != 1:
                fail(f"net {name}: unread patch {element.strip()[:80]}")
            dx1, dy1, dx2, dy2 = (int(v) for v in numbers)
            patch = (points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2)
        elif len(tail) == 1 and re.match(r"^[A-Za-z]\w*$", tail[0]):
            via = tail[0]
        elif tail:
            fail(f"net {name}: unread wiring {' '.join(tail)[:80]}")
        if len(points) > 1:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width // 2
                if y1 == y2:
                    low, high = sorted((x1, x2))
                    lines.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
                elif x1 == x2:
                    low, high = sorted((y1, y2))
                    lines.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
                else:
                    fail(f"net {name}: a diagonal wire")
        if patch:
            x1, y1, x2, y2 = patch
            if x2 - x1 >= y2 - y1:
                side = y2 - y1 + (y2 - y1) % 2
                lines.append(f"{layer} {side} ( {x1} {y1 + side // 2} ) ( {x2} {y1 + side // 2} )")
            else:
                side = x2 - x1 + (x2 - x1) % 2
                lines.append(f"{layer} {side} ( {x1 + side // 2} {y1} ) ( {x1 + side // 2} {y2} )")
        if via:
            x, y = points[-1]
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--route", required=True, help="the nets that stay ordinary, one name a line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef, units)
    rules = ndr_widths(text)

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if not nets or not special:
        fail("the DEF lacks NETS or SPECIALNETS")
    statements = [s.strip() for s in nets.group(2).split(";") if s.strip()]
    if len(statements) != int(nets.group(1)):
        fail(f"NETS says {nets.group(1)} nets, {len(statements)} read")

    ordinary, held = [], []
    for statement in statements:
        if not statement.startswith("- "):
            fail(f"unparsed net: {statement[:80]}")
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        if routed < 0:
            ordinary.append(statement)
            continue
        head = statement[:routed]
        wiring = statement[routed + len("+ ROUTED"):]
        if re.search(r"\+ (?!ROUTED)", wiring):
            fail(f"net {name}: an attribute after its wiring")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule_widths = rules.get(rule.group(1)) if rule else None
        if rule and rule_widths is None:
            fail(f"net {name}: unknown rule {rule.group(1)}")

        def width_of(layer, taper, rule_widths=rule_widths):
            if layer not in widths:
                fail(f"net {name}: unknown layer {layer}")
            if rule_widths and not taper:
                return rule_widths.get(layer, widths[layer])
            return widths[layer]

        lines = convert(name, wiring, width_of)
        head = re.sub(r"\+ NONDEFAULTRULE \S+\s*", "", head).rstrip()
        body = "\n      + ROUTED " + "\n      NEW ".join(lines)
        held.append(f"{head}{body}")

    routed_names = [s.split()[1] for s in ordinary]
    with open(args.route, "w") as out:
        out.write("# generated by eco/spares/hold_wires.py: the nets left to route\n")
        for name in routed_names:
            out.write(name + "\n")

    new_nets = f"NETS {len(ordinary)} ;\n" + "".join(f"    {s} ;\n" for s in ordinary) + "END NETS\n"
    count = int(special.group(1)) + len(held)
    new_special = (f"SPECIALNETS {count} ;\n" + special.group(2) +
                   "".join(f"    {s} ;\n" for s in held) + "END SPECIALNETS\n")
    text = text[:special.start()] + new_special + text[special.end():nets.start()] + new_nets + text[nets.end():] \
        if special.start() < nets.start() else None
    if text is None:
        fail("SPECIALNETS must come before NETS")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"nets held as special wiring: {len(held)}, nets left to route: {len(ordinary)}")


if __name__ == "__main__":
    main()
