#!/usr/bin/env python3
"""Compares the outline and pins of two abstracts of the block.

The 1.1 GHz grade takes the slot of release 1.0 in the parent, so its
abstract must have the same SIZE, and every PIN the same direction, use and
shapes (layer and rectangle) as release 1.0's. Obstructions may differ, since
they follow each layout's own wiring. Exits 1 on any difference, on a file
that holds no macro or no pins, and on a line inside a PIN that the parser
does not know.
"""
import argparse
import re
import sys


def parse(path):
    """Returns the macro's name, SIZE, and a dict of pin name to its fields."""
    name = size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if pin is None:
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] in ("PORT", "END", "SHAPE"):
            continue
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            coordinates = tuple(f"{float(value):.4f}" for value in words[1:5])
            pins[pin]["shapes"].append((layer, coordinates))
        else:
            raise ValueError(f"{path}:{number}: unknown line in pin {pin}: {line}")
    if name is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for fields in pins.values():
        fields["shapes"].sort()
    return name, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="abstract of release 1.0")
    parser.add_argument("candidate", help="abstract to compare with it")
    args = parser.parse_args()

    try:
        ref_name, ref_size, ref_pins = parse(args.reference)
        new_name, new_size, new_pins = parse(args.candidate)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    if ref_name != new_name:
        failures.append(f"macro {new_name}, not {ref_name}")
    if ref_size != new_size:
        failures.append(f"SIZE {new_size[0]} BY {new_size[1]}, not {ref_size[0]} BY {ref_size[1]}")
    for pin in sorted(set(ref_pins) - set(new_pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(new_pins) - set(ref_pins)):
        failures.append(f"pin {pin} added")
    for pin in sorted(set(ref_pins) & set(new_pins)):
        for field in ("direction", "use", "shapes"):
            if ref_pins[pin][field] != new_pins[pin][field]:
                failures.append(f"pin {pin}: {field} {new_pins[pin][field]}, not {ref_pins[pin][field]}")

    for failure in failures:
        print(f"FAIL {failure}")
    shapes = sum(len(fields["shapes"]) for fields in ref_pins.values())
    if failures:
        print(f"pins differ: {len(failures)} differences between {args.reference} and {args.candidate}")
        return 1
    print(f"pins equal: SIZE {ref_size[0]} BY {ref_size[1]}, {len(ref_pins)} pins, {shapes} shapes "
          f"in {args.candidate} as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
