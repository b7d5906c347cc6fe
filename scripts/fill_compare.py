#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_compare.py  Fill of the GDS against the database's fill
# ----------------------------------------------------------------------------
"""Compare the metal fill of the GDS with the fill that the database read.

Usage: fill_compare.py FILLED.gds DUMP.txt [--top CELL]

DUMP.txt holds one line per fill rectangle, 'LAYER X1 Y1 X2 Y2' in database
units. Counts and an XOR are given for each layer. Any difference fails.
"""

import argparse
import sys

import klayout.db as db

FILL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL = 22


def main():
    parser = argparse.ArgumentParser(description="GDS fill against the database's fill")
    parser.add_argument("gds")
    parser.add_argument("dump")
    parser.add_argument("--top", default="askim_chip")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_compare: no cell {args.top} in {args.gds}")

    database = {name: db.Region() for name in FILL_LAYERS}
    counts = {name: 0 for name in FILL_LAYERS}
    with open(args.dump) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in FILL_LAYERS:
                sys.exit(f"fill_compare: {args.dump}:{number}: cannot read '{line.strip()}'")
            x1, y1, x2, y2 = (int(field) for field in fields[1:])
            database[fields[0]].insert(db.Box(x1, y1, x2, y2))
            counts[fields[0]] += 1

    failed = False
    print(f"{'layer':10s} {'GDS':>9s} {'database':>9s} {'XOR (um2)':>10s}")
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        difference = (drawn ^ database[name]).area() * layout.dbu * layout.dbu
        same = drawn.count() == counts[name] and difference == 0
        failed |= not same
        print(f"{name:10s} {drawn.count():9d} {counts[name]:9d} {difference:10.3f}"
              f"{'' if same else '  MISMATCH'}")
    total = sum(counts.values())
    if total == 0:
        failed = True
        print("no fill in the database")
    print(f"fill_compare: {'FAIL' if failed else 'PASS'} ({total} rectangles)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
