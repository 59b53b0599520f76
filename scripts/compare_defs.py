#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser(description="Compare final DEFs with a release's digests")
parser.add_argument("digests", help="file of 'sha256  release  path' lines")
parser.add_argument("--root", default=".", help="project folder whose build is compared")
args = parser.parse_args()

rows = []
with open(args.digests) as stream:
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64:
            sys.exit(f"{args.digests}:{number}: unparsed line: {line}")
        rows.append(fields)
if not rows:
    sys.exit(f"{args.digests}: no digests")

failures = 0
for expected, release, name in rows:
    path = Path(args.root) / name
    if not path.is_file():
        print(f"FAIL {release:8} {name}: missing")
        failures += 1
        continue
    found = digest(path)
    if found == expected:
        print(f"PASS {release:8} {name}: equal ({path.stat().st_size:,} bytes)")
    else:
        print(f"FAIL {release:8} {name}: differs (sha256 {found[:16]}, expected {expected[:16]})")
        failures += 1

print(f"{len(rows) - failures} equal, {failures} differ or missing")
sys.exit(1 if failures else 0)
