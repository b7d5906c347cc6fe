#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_tiles.py  Fill of two layouts compared tile by tile
# ----------------------------------------------------------------------------
"""Compare the fill of a changed layout with that of its start, by tile.

Usage: fill_tiles.py START.gds CHANGED.gds [--top CELL] [--threads N]
                     [--tile UM] [--reach UM] [--drop IX,IY]

A tile is touched where a drawn layer that the fill keeps away from differs
within REACH um of the tile. The fill may differ only in touched tiles. Any
fill difference in an untouched tile fails. --drop removes one fill square
of tile IX,IY from the changed layout, to see the check fail.
"""

import argparse
import sys
import time

import klayout.db as db

FILL = 22

# Layers whose fill is compared, and the drawn layers that it keeps away
# from: the layer itself, its pins, and the cut and metal layers beside it
FILL_LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWN_LAYERS = [
    (1, 0), (5, 0), (6, 0), (8, 0), (8, 2), (19, 0), (10, 0), (10, 2), (29, 0), (30, 0), (30, 2),
    (49, 0), (50, 0), (50, 2), (66, 0), (67, 0), (67, 2), (125, 0), (126, 0), (126, 2),
    (133, 0), (134, 0), (134, 2), (160, 0),
]


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj:
            self.areas[(ix, iy)] = obj * dbu * dbu


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill_tiles: no cell {top_name} in {path}")
    return layout, top


def xor_by_tile(pairs, dbu, tile_um, reach_um, threads, name):
    """Area of the XOR of each input pair, by tile, within reach of it."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(reach_um, reach_um)
    receivers = []
    for number, (start, changed) in enumerate(pairs):
        processor.input(f"a{number}", start)
        processor.input(f"b{number}", changed)
        receiver = TileAreas()
        receivers.append(receiver)
        processor.output(f"o{number}", receiver)
        window = f"_tile.sized({int(round(reach_um / dbu))})" if reach_um else "_tile"
        processor.queue(f"_output(o{number}, ((a{number} ^ b{number}) & {window}).area)")
    processor.execute(name)
    return [receiver.areas for receiver in receivers]


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.RecursiveShapeIterator(layout, top, [])
    return top.begin_shapes_rec(index)


def drop_one(layout, top, tile, tile_um):
    """Delete one fill instance of the top cell inside the given tile."""
    ix, iy = tile
    box = db.DBox(ix * tile_um, iy * tile_um, (ix + 1) * tile_um, (iy + 1) * tile_um).to_itype(layout.dbu)
    fill_layers = {layout.find_layer(number, FILL) for number in FILL_LAYERS.values()} - {None}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not any(not cell.bbox_per_layer(index).empty() for index in fill_layers):
            continue
        if instance.is_regular_array():
            continue
        if box.contains(instance.bbox().center()):
            name = cell.name
            instance.delete()
            return name
    for index in fill_layers:
        for shape in top.shapes(index).each_overlapping(box):
            shape.delete()
            return f"a shape on layer {layout.get_info(index)}"
    sys.exit(f"fill_tiles: no fill to drop in tile {ix},{iy}")


def main():
    parser = argparse.ArgumentParser(description="Fill of two layouts compared tile by tile")
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--top", default="askim_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size (um), that of the fill")
    parser.add_argument("--reach", type=float, default=10.0,
                        help="distance (um) over which a drawn change may move fill")
    parser.add_argument("--drop", help="tile IX,IY of the changed layout that loses one fill square")
    args = parser.parse_args()

    started = time.time()
    start_layout, start_top = read(args.start, args.top)
    changed_layout, changed_top = read(args.changed, args.top)
    if start_layout.dbu != changed_layout.dbu:
        sys.exit("fill_tiles: the layouts have different database units")
    print(f"fill_tiles: read both layouts in {time.time() - started:.0f} s")

    if args.drop:
        tile = tuple(int(field) for field in args.drop.split(","))
        print(f"fill_tiles: dropped {drop_one(changed_layout, changed_top, tile, args.tile)} "
              f"from tile {tile[0]},{tile[1]} of the changed layout")

    drawn_pairs = [(shapes(start_layout, start_top, *layer), shapes(changed_layout, changed_top, *layer))
                   for layer in DRAWN_LAYERS]
    drawn = xor_by_tile(drawn_pairs, start_layout.dbu, args.tile, args.reach, args.threads, "drawn")
    touched = {}
    for layer, areas in zip(DRAWN_LAYERS, drawn):
        for tile, area in areas.items():
            touched.setdefault(tile, []).append(f"{layer[0]}/{layer[1]}")

    fill_pairs = [(shapes(start_layout, start_top, number, FILL), shapes(changed_layout, changed_top, number, FILL))
                  for number in FILL_LAYERS.values()]
    filled = xor_by_tile(fill_pairs, start_layout.dbu, args.tile, 0.0, args.threads, "fill")

    print(f"{'layer':10s} {'tiles changed':>13s} {'in touched':>10s} {'elsewhere':>9s} {'XOR (um2)':>11s}")
    strays = []
    for name, areas in zip(FILL_LAYERS, filled):
        inside = [tile for tile in areas if tile in touched]
        outside = sorted(tile for tile in areas if tile not in touched)
        strays += [(name, tile, areas[tile]) for tile in outside]
        print(f"{name:10s} {len(areas):13d} {len(inside):10d} {len(outside):9d} {sum(areas.values()):11.3f}")

    print(f"fill_tiles: {len(touched)} tiles touched by drawn changes within {args.reach:g} um: "
          + (" ".join(f"{ix},{iy}" for ix, iy in sorted(touched)) or "none"))
    for name, (ix, iy), area in strays:
        print(f"MISS {name} fill differs in untouched tile {ix},{iy} ({area:.3f} um2)")
    print(f"fill_tiles: compared in {time.time() - started:.0f} s")
    if strays:
        print("fill_tiles: FAIL")
        return 1
    print("fill_tiles: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
