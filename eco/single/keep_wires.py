#!/usr/bin/env python3
"""Give the changed nets of the held copy their wires of release 1.2 again.

The router keeps the wires that an ordinary net brings, and adds only what
its new pins need and takes off what its lost pins leave open. So each
changed net of release 1.2 goes into the routing session with its old
wiring, as an ordinary net, while every other net stays special wiring.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"keep_wires.py: {message}")


def net_statements(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    statements = {}
    for statement in section.group(2).split(";\n"):
        statement = statement.strip()
        if statement:
            match = re.match(r"- (\S+)", statement)
            if not match:
                fail(f"{path}: unparsed net {statement[:80]}")
            statements[match.group(1)] = statement
    if len(statements) != int(section.group(1)):
        fail(f"{path}: NETS says {section.group(1)} nets, {len(statements)} read")
    return section, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--held", required=True, help="the copy with every other net as special wiring")
    parser.add_argument("--start", required=True, help="release 1.2's final DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    held = open(args.held).read()
    section, statements = net_statements(held, args.held)
    _, old = net_statements(open(args.start).read(), args.start)
    changed = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    kept = 0
    for name in changed:
        if name not in statements:
            fail(f"net {name} is not an ordinary net of {args.held}")
        if "+ ROUTED" in statements[name]:
            fail(f"net {name} already has wires in {args.held}")
        if name not in old:
            continue
        start = old[name].find("+ ROUTED")
        if start < 0:
            fail(f"net {name} has no wires in {args.start}")
        statements[name] = statements[name] + "\n      " + old[name][start:]
        kept += 1

    body = "".join(f"    {statement} ;\n" for statement in statements.values())
    text = held[:section.start()] + f"NETS {len(statements)} ;\n{body}END NETS\n" + held[section.end():]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"changed nets given their old wires: {kept}, new nets: {len(changed) - kept}")


if __name__ == "__main__":
    main()
