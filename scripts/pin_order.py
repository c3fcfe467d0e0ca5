#!/usr/bin/env python3
"""Compares the order of the ports along each edge in two pin files.

  pin_order.py REFERENCE.csv PINS.csv

Pin files have the columns port,direction,edge,layer,x_um,y_um. Ports are
ordered by x on the north and south edges and by y on the west and east
edges. Exits 1 if an edge holds other ports or another order, 2 if a file
can't be read.
"""

import csv
import sys


def edges(path):
    found = {}
    try:
        with open(path) as handle:
            rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        print(f"pin_order: {error}")
        sys.exit(2)
    if not rows or rows[0][:6] != ["port", "direction", "edge", "layer", "x_um", "y_um"]:
        print(f"pin_order: {path} has no pin file header")
        sys.exit(2)
    for row in rows[1:]:
        along = float(row[4] if row[2] in ("north", "south") else row[5])
        found.setdefault(row[2], []).append((along, row[0]))
    return {edge: [name for _, name in sorted(ports)] for edge, ports in found.items()}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    reference, pins = edges(sys.argv[1]), edges(sys.argv[2])
    misses = 0
    for edge in sorted(set(reference) | set(pins)):
        want, have = reference.get(edge, []), pins.get(edge, [])
        good = want == have
        misses += not good
        detail = ""
        if not good:
            first = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
            detail = f"; first difference at position {first}"
        print(f"{'ok' if good else 'FAIL':4s}  {edge}: {len(have)} ports, reference {len(want)}{detail}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
