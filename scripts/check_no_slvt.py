#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w$.\[\]]+\s*\(", re.M)

if len(sys.argv) < 2:
    sys.exit("usage: check_no_slvt.py NETLIST.v ...")

found = 0
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"check_no_slvt: {error}")
    counts = {}
    instances = 0
    for match in CELL.finditer(text):
        cell = match.group(1)
        if cell in ("module", "primitive", "function", "task"):
            continue
        instances += 1
        if cell.endswith("_SL"):
            counts[cell] = counts.get(cell, 0) + 1
    if instances == 0:
        sys.exit(f"check_no_slvt: no cell instance found in {path}")
    for cell, count in sorted(counts.items()):
        print(f"{path}: {count} x {cell}")
        found += count

if found:
    sys.exit(f"check_no_slvt: {found} SLVT instances")
print(f"check_no_slvt: no SLVT instance in {' '.join(sys.argv[1:])}")
