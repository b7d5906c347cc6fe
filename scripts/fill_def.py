#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_def.py  Metal fill of the GDS written into the DEF
# ----------------------------------------------------------------------------
"""Copy the metal fill of the filled GDS into a DEF of the final layout.

Usage: fill_def.py FILLED.gds FINAL.def OUTPUT.def [--ground NET] [--top CELL]

By default the shapes become the DEF's FILLS. With --ground they become the
wiring of a special ground net of that name instead, a copy for timing only.
"""

import argparse
import collections
import os
import sys
import time

import klayout.db as db

# GDS layer of each LEF routing layer, fill datatype 22 in the kit's map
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


def log(message):
    print(f"fill_def: {message}", flush=True)


def fill_shapes(layout, top):
    """Boxes of each fill layer, flattened, in DEF units."""
    shapes = {}
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL)
        boxes = []
        if index is not None:
            for polygon in db.Region(top.begin_shapes_rec(index)).each():
                # The database holds fill as rectangles only.
                if not polygon.is_box():
                    sys.exit(f"fill_def: {name} fill shape at {polygon.bbox()} is no rectangle")
                boxes.append(polygon.bbox())
        shapes[name] = boxes
    return shapes


def fills_section(shapes):
    lines = []
    for name, boxes in shapes.items():
        if not boxes:
            continue
        lines.append(f"    - LAYER {name}")
        for box in boxes:
            lines.append(f"      RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} )")
        lines.append("    ;")
    count = sum(1 for line in lines if line.startswith("    - "))
    return [f"FILLS {count} ;"] + lines + ["END FILLS"]


def ground_net(shapes, net):
    """The fill as the special wiring of one ground net without pins."""
    lines = [f"    - {net}"]
    for name, boxes in shapes.items():
        for box in boxes:
            # A special wire needs an even width or height. The few pieces
            # with both odd grow by one unit, which adds capacitance.
            right = box.right + 1 if box.width() % 2 and box.height() % 2 else box.right
            lines.append(f"      + RECT {name} ( {box.left} {box.bottom} ) ( {right} {box.top} )")
    lines.append("      + USE GROUND ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description="metal fill of the GDS into the DEF")
    parser.add_argument("gds")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--top", default="askim_chip")
    parser.add_argument("--ground", default="")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_def: no cell {args.top} in {args.gds}")

    with open(args.def_in) as source:
        text = source.read().split("\n")
    units = [line for line in text[:40] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        sys.exit(f"fill_def: no UNITS line in {args.def_in}")
    def_dbu = 1.0 / int(units[0].split()[3])
    if abs(def_dbu - layout.dbu) > 1e-12:
        sys.exit(f"fill_def: GDS unit {layout.dbu} um differs from DEF unit {def_dbu} um")
    if any(line.startswith("FILLS ") for line in text):
        sys.exit(f"fill_def: {args.def_in} holds FILLS already")

    shapes = fill_shapes(layout, top)
    counts = collections.OrderedDict((name, len(boxes)) for name, boxes in shapes.items())
    if sum(counts.values()) == 0:
        sys.exit(f"fill_def: no fill in {args.gds}")
    for name, count in counts.items():
        log(f"{name:10s} {count:9d} shapes")

    # FILLS stand ahead of SPECIALNETS. The ground copy adds one special net
    # and counts it in the section's header.
    output = []
    for line in text:
        if line.startswith("SPECIALNETS "):
            if args.ground:
                number = int(line.split()[1])
                output.append(f"SPECIALNETS {number + 1} ;")
                output.extend(ground_net(shapes, args.ground))
                continue
            output.extend(fills_section(shapes))
        output.append(line)
    if len(output) == len(text):
        sys.exit(f"fill_def: no SPECIALNETS section in {args.def_in}")

    with open(args.def_out + ".part", "w") as target:
        target.write("\n".join(output))
    os.replace(args.def_out + ".part", args.def_out)
    log(f"wrote {args.def_out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
