#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py  Activ, GatPoly and Metal1 to Metal5 fill
# ----------------------------------------------------------------------------
"""Fill a sealed chip GDS in tiles and write the filled GDS.

Usage: fill.py INPUT.gds OUTPUT.gds [--clock-wires FILE] [--top CELL] [--threads N] [--report]
"""

import argparse
import os
import resource
import sys
import time

import klayout.db as db

# ============================================================================
# Rules
# ============================================================================

# Values from the PDK's KLayout DRC deck (sg13g2_tech_default.json and the
# filler tables 5.6, 5.9 and 5.18 of the layout rules), in um.
GRID_UM = 0.005                 # 3.1 drawing grid

ACTIV_FILL_SPACE_CELL_UM = 1.5  # AFil.i 1.5 is the largest of AFil.c to AFil.i
ACTIV_MAX_UM = 5.0              # AFil.a
ACTIV_MIN_UM = 1.0              # AFil.a1
ACTIV_SPACE_UM = 0.42           # AFil.b
POLY_MAX_UM = 5.0               # GFil.a
POLY_SPACE_UM = 0.8             # GFil.c
POLY_END_CAP_UM = 0.18          # GFil.j

METAL_SPACE_UM = 0.42           # MFil.b and MFil.c
METAL_MIN_UM = 1.0              # MFil.a1
METAL_MAX_UM = 5.0              # MFil.a2
METAL_TRANS_UM = 1.0            # MFil.d

SEAL_MARGIN_UM = 4.9            # Seal.b, kept from the seal ring's inner edge

# ---------------------------------------------------------------- patterns
# Activ squares with a GatPoly square over each, 0.2 um larger on every side
# (GFil.j asks for 0.18). Squares of about 60% coverage keep the windows well
# under AFil.g3 (65%) next to the pads, whose own Activ is at 67%.
ACTIV_BIG_UM = 4.0
ACTIV_SMALL_UM = 1.2
POLY_OVER_UM = 0.2
ACTIV_PITCH_UM = ACTIV_BIG_UM + 2 * POLY_OVER_UM + POLY_SPACE_UM
ACTIV_SMALL_PITCH_UM = ACTIV_SMALL_UM + 2 * POLY_OVER_UM + POLY_SPACE_UM

# Metal squares of about 40% coverage where the layer is open, which keeps
# the global density under Mn.k (60%). What they leave is filled whole,
# wherever 1 um fits, and cut into pieces of at most 5 um: the routed core
# has few gaps that a fixed grid of squares can use. The leftover keeps a
# whole pitch gap from the squares, or the lanes between them would become
# one mesh that takes minutes to cut.
METAL_BIG_UM = 2.0
METAL_BIG_PITCH_UM = 3.2
METAL_CUT_PITCH_UM = METAL_MAX_UM + METAL_SPACE_UM

# ---------------------------------------------------------------- layers
ACTIV = 1
GATPOLY = 5
TRANS = 26
EDGE_SEAL = 39
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

DRAWING = 0
PIN = 2
FILL = 22
NOFILL = 23
SLIT = 24

# Cells that hold no devices and may be filled over: vias, the kit's metal
# fill, and the seal ring, whose outline is the whole die. The standard fill
# cells (sg13g2_fill_*) draw Activ and GatPoly and are kept out.
FILL_OVER_PREFIXES = ("Via", "via", "Met", "TM1_FILL", "TM2_FILL", "sealring")

# Metal layers that the SRAMs draw themselves. Their outlines keep fill out
# of these layers and leave Metal5 over the macros open.
MACRO_PREFIX = "RM_IHPSG13"
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")

# ---------------------------------------------------------------- clock nets
# Fill keeps further from the clock nets than from other metal, on their own
# layer and on the layers above and below, since the trees were balanced
# without it. It keeps further still from the ADC clock tree, whose mean
# arrival sets the capture registers' skew, and furthest from the capture
# tree, whose rising branch has least to spare (runs/fill_2.rst).
KEEP_OUT_UM = {
    #            own layer  layers above and below
    "clock":    (1.0,       1.0),
    "adc":      (3.0,       2.0),
    "capture":  (5.0,       5.0),
}
METAL_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

# The kit's TopMetal1 squares are large, so they give way to the capture
# tree alone, which keeps the layer's windows as they were.
KIT_FILL_CELLS = {"TopMetal1": "TM1_FILL"}
KIT_FILL_KINDS = ("capture",)

TILE_UM = 250.0


def check_patterns():
    poly_big = ACTIV_BIG_UM + 2 * POLY_OVER_UM
    poly_small = ACTIV_SMALL_UM + 2 * POLY_OVER_UM
    broken = [rule for rule, holds in (
        ("AFil.a", ACTIV_BIG_UM <= ACTIV_MAX_UM),
        ("AFil.a1", ACTIV_SMALL_UM >= ACTIV_MIN_UM),
        ("AFil.b", ACTIV_SMALL_PITCH_UM - ACTIV_SMALL_UM >= ACTIV_SPACE_UM),
        ("GFil.a", poly_big <= POLY_MAX_UM),
        ("GFil.c", ACTIV_SMALL_PITCH_UM - poly_small >= POLY_SPACE_UM),
        ("GFil.j", POLY_OVER_UM >= POLY_END_CAP_UM),
        ("MFil.a1", METAL_BIG_UM >= METAL_MIN_UM),
        ("MFil.b", METAL_BIG_PITCH_UM - METAL_BIG_UM >= METAL_SPACE_UM),
    ) if not holds]
    if broken:
        sys.exit(f"fill: the patterns break {', '.join(broken)}")


def to_dbu(value_um, dbu):
    return int(round(value_um / dbu))


def rss_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0


def log(message):
    print(f"fill: {message}", flush=True)


# ============================================================================
# Fill area
# ============================================================================

def inner_frame(layout, top):
    """Inside of the seal ring, shrunk by the seal margin."""
    seal = db.Region(top.begin_shapes_rec(layout.layer(EDGE_SEAL, DRAWING)))
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("fill: no seal ring (EdgeSeal) in the layout")
    return inside.sized(-to_dbu(SEAL_MARGIN_UM, layout.dbu))


def outlines(top, keep=lambda name: True):
    boxes = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(FILL_OVER_PREFIXES) or not keep(name):
            continue
        boxes.insert(inst.bbox())
    boxes.merge()
    return boxes


def free_area(layout, top, layers, space_um, frame, blocks, threads, extra=None):
    """Frame minus the given layers sized by their space, and minus blocks."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_border(5.0, 5.0)

    names = []
    for index, (layer, datatype) in enumerate(layers):
        name = f"layer{index}"
        processor.input(name, layout, top.cell_index(), layout.layer(layer, datatype))
        names.append(name)
    processor.input("frame", frame)
    processor.input("blocks", blocks)
    processor.var("space", to_dbu(space_um, layout.dbu))
    script = f"var keep = {' + '.join(names)}; "
    if extra:
        keep_extra, extra_space = extra
        processor.input("extra", keep_extra)
        processor.var("extra_space", to_dbu(extra_space, layout.dbu))
        script += "keep = keep.sized(space) + extra.sized(extra_space); "
    else:
        script += "keep = keep.sized(space); "
    script += "_output(result, (frame & _tile) - keep - blocks)"

    result = db.Region()
    processor.output("result", result)
    processor.queue(script)
    processor.execute("fill area")
    result.merge()
    return result


def clock_keep_out(path, dbu, kinds=tuple(KEEP_OUT_UM)):
    """Keep-out of each layer around the clock wires listed in a file."""
    wires = {(name, kind): db.Region() for name in METAL_ORDER for kind in KEEP_OUT_UM}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 6 or (fields[0], fields[5]) not in wires:
                sys.exit(f"fill: {path}:{number}: cannot read '{line.strip()}'")
            wires[(fields[0], fields[5])].insert(db.Box(*(int(field) for field in fields[1:5])))
    for kind in KEEP_OUT_UM:
        if all(wires[(name, kind)].is_empty() for name in METAL_ORDER):
            sys.exit(f"fill: no {kind} wires in {path}")
    keep = {}
    for index, name in enumerate(METAL_ORDER):
        region = db.Region()
        for kind in kinds:
            own, adjacent = KEEP_OUT_UM[kind]
            region += wires[(name, kind)].sized(to_dbu(own, dbu))
            for other in (index - 1, index + 1):
                if 0 <= other < len(METAL_ORDER):
                    region += wires[(METAL_ORDER[other], kind)].sized(to_dbu(adjacent, dbu))
        keep[name] = region.merged()
    return keep


def remove_kit_fill(top, prefix, keep):
    """Drop the kit's fill cells that touch a keep-out."""
    # The kit places its fill as arrays, which are split first, so that only
    # the cells that touch are dropped.
    for inst in [inst for inst in top.each_inst() if inst.cell.name.startswith(prefix)]:
        if inst.is_regular_array():
            inst.explode()
    placed = [inst for inst in top.each_inst() if inst.cell.name.startswith(prefix)]
    outlines = db.Region([inst.bbox() for inst in placed])
    outlines.merged_semantics = False
    touched = {(box.left, box.bottom, box.right, box.top)
               for box in (polygon.bbox() for polygon in outlines.interacting(keep).each())}
    doomed = [inst for inst in placed
              if (inst.bbox().left, inst.bbox().bottom, inst.bbox().right, inst.bbox().top) in touched]
    for inst in doomed:
        top.erase(inst)
    return len(doomed)


# ============================================================================
# Fill cells
# ============================================================================

def square(size_um, dbu):
    half = to_dbu(size_um / 2.0, dbu)
    return db.Box(-half, -half, half, half)


def make_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def fill(top, cell, footprint, pitch_um, region, dbu):
    pitch = to_dbu(pitch_um, dbu)
    grid = to_dbu(GRID_UM, dbu)
    if pitch % grid or footprint.width() % grid or footprint.left % grid:
        sys.exit(f"fill: pattern of {cell.name} is off the {GRID_UM} um grid")
    top.fill_region(region, cell.cell_index(), footprint,
                    db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0))


def leftover(layout, top, layer, region, margin_um):
    """What a fill pass left, kept a margin away from its shapes."""
    placed = db.Region(top.begin_shapes_rec(layout.layer(layer, FILL)))
    return region - placed.sized(to_dbu(margin_um, layout.dbu))


def cut_lines(die, dbu):
    pitch = to_dbu(METAL_CUT_PITCH_UM, dbu)
    width = to_dbu(METAL_SPACE_UM, dbu)
    lines = db.Region()
    for start in range(die.left, die.right, pitch):
        lines.insert(db.Box(start, die.bottom, start + width, die.top))
    for start in range(die.bottom, die.top, pitch):
        lines.insert(db.Box(die.left, start, die.right, start + width))
    return lines


def pieces(region, lines, dbu):
    """Leftover area where 1 um fits, cut into pieces of 5 um at most."""
    half = to_dbu(METAL_MIN_UM / 2.0, dbu)
    result = (region.sized(-half).sized(half) - lines).sized(-half).sized(half)

    # Only boxes on the drawing grid are kept. An L or a step shape breaks
    # MFil.a1 (1 um, measured corner to corner), and the diagonal edges near
    # the pad ring corners come off the grid, so such a piece gives up its
    # largest box instead.
    grid = to_dbu(GRID_UM, dbu)
    least = to_dbu(METAL_MIN_UM, dbu)
    boxes = []
    for polygon in result.each():
        if polygon.is_box():
            candidates = [polygon.bbox()]
        else:
            candidates = [part.bbox() for mode in (1, 2)
                          for part in polygon.decompose_trapezoids(mode) if part.is_box()]
        best = None
        for box in candidates:
            box = db.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                         box.right // grid * grid, box.top // grid * grid)
            if box.width() >= least and box.height() >= least:
                if best is None or box.area() > best.area():
                    best = box
        if best is not None:
            boxes.append(best)

    # Opening drops a neck narrower than 1 um but leaves its two sides as
    # close as the neck was long. Boxes are taken largest first, and one
    # closer than MFil.b to a box already taken is dropped.
    space = to_dbu(METAL_SPACE_UM, dbu)
    bucket = 10 * space
    taken = {}
    kept = []
    for box in sorted(boxes, key=lambda box: box.area(), reverse=True):
        columns = range((box.left - space) // bucket, (box.right + space) // bucket + 1)
        rows = range((box.bottom - space) // bucket, (box.top + space) // bucket + 1)
        near = {other for column in columns for row in rows
                for other in taken.get((column, row), ())}
        if any(box_distance(box, other) < space for other in near):
            continue
        kept.append(box)
        for column in range(box.left // bucket, box.right // bucket + 1):
            for row in range(box.bottom // bucket, box.top // bucket + 1):
                taken.setdefault((column, row), []).append(box)
    return kept


def box_distance(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return (dx * dx + dy * dy) ** 0.5


# ============================================================================
# Density report
# ============================================================================

class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj * dbu * dbu


def tile_areas(layout, top, layer, origin_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(origin_um[0], origin_um[1])
    processor.input("drawn", layout, top.cell_index(), layout.layer(layer, DRAWING))
    processor.input("filled", layout, top.cell_index(), layout.layer(layer, FILL))
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, ((drawn + filled) & _tile).area)")
    processor.execute("density")
    return receiver.areas


def density(layout, top, layer, die_um, threads):
    """Global coverage and the least and most of any 800 um window."""
    window = 800.0
    starts = [400.0 * i for i in range(int((die_um - window) // 400.0) + 1)]
    if starts[-1] + window < die_um:
        starts += [die_um - window, die_um - window - 400.0]
    per_origin = {}
    for ox in (0.0, die_um % 400.0):
        for oy in (0.0, die_um % 400.0):
            per_origin[(ox, oy)] = tile_areas(layout, top, layer, (ox, oy), threads)
    coverages = []
    for x0 in sorted(set(starts)):
        for y0 in sorted(set(starts)):
            ox, oy = x0 % 400.0, y0 % 400.0
            areas = per_origin[(ox, oy)]
            ix, iy = int(round((x0 - ox) / 400.0)), int(round((y0 - oy) / 400.0))
            total = sum(areas.get((ix + dx, iy + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
            coverages.append(total / (window * window))
    areas = per_origin[(0.0, 0.0)]
    overall = sum(areas.values()) / (die_um * die_um)
    return overall, min(coverages), max(coverages)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Activ, GatPoly and metal fill")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="askim_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--clock-wires", help="clock net shapes, 'LAYER X1 Y1 X2 Y2' in GDS units")
    args = parser.parse_args()
    check_patterns()

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.input}")
    dbu = layout.dbu
    die = top.bbox()
    log(f"read {args.input} in {time.time() - start:.0f} s")

    frame = inner_frame(layout, top)
    cells = outlines(top)
    macros = outlines(top, lambda name: name.startswith(MACRO_PREFIX))

    # The pad ring corners draw 45 degree metal, next to which sized keep-outs
    # fall short of MFil.c. They hold over 70% of every metal already.
    corners = outlines(top, lambda name: name == "sg13g2_Corner").sized(
        to_dbu(METAL_SPACE_UM, dbu))
    log(f"{cells.count()} outlines kept out of Activ and GatPoly, {macros.count()} macros")

    # ------------------------------------------------------------ Activ, GatPoly
    activ_region = frame - cells.sized(to_dbu(ACTIV_FILL_SPACE_CELL_UM, dbu))
    big_poly = ACTIV_BIG_UM + 2 * POLY_OVER_UM
    small_poly = ACTIV_SMALL_UM + 2 * POLY_OVER_UM
    big = make_cell(layout, "askim_fill_activ", [
        ((ACTIV, FILL), square(ACTIV_BIG_UM, dbu)),
        ((GATPOLY, FILL), square(big_poly, dbu))])
    small = make_cell(layout, "askim_fill_activ_small", [
        ((ACTIV, FILL), square(ACTIV_SMALL_UM, dbu)),
        ((GATPOLY, FILL), square(small_poly, dbu))])
    fill(top, big, square(big_poly, dbu), ACTIV_PITCH_UM, activ_region, dbu)
    gaps = leftover(layout, top, GATPOLY, activ_region, POLY_SPACE_UM)
    fill(top, small, square(small_poly, dbu), ACTIV_SMALL_PITCH_UM, gaps, dbu)
    log(f"Activ and GatPoly filled, {time.time() - start:.0f} s")

    # ------------------------------------------------------------ metals
    lines = cut_lines(die, dbu)
    trans = db.Region(top.begin_shapes_rec(layout.layer(TRANS, DRAWING)))
    no_metal = db.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
    clock = clock_keep_out(args.clock_wires, dbu) if args.clock_wires else None
    if clock is not None:
        kit_keep = clock_keep_out(args.clock_wires, dbu, KIT_FILL_KINDS)
        for name, prefix in KIT_FILL_CELLS.items():
            log(f"{remove_kit_fill(top, prefix, kit_keep[name])} {prefix} cells kept off the clock nets")
    for name, layer in METALS.items():
        blocks = no_metal + db.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL)))
        if clock is not None:
            blocks += clock[name]
        if name in MACRO_METALS:
            blocks += macros.sized(to_dbu(METAL_SPACE_UM, dbu))
        blocks += corners
        region = free_area(layout, top,
                           [(layer, DRAWING), (layer, PIN), (layer, SLIT)],
                           METAL_SPACE_UM, frame, blocks, args.threads,
                           extra=(trans, METAL_TRANS_UM))
        big = make_cell(layout, f"askim_fill_{name.lower()}", [
            ((layer, FILL), square(METAL_BIG_UM, dbu))])
        fill(top, big, square(METAL_BIG_UM, dbu), METAL_BIG_PITCH_UM, region, dbu)
        gaps = leftover(layout, top, layer, region, METAL_BIG_PITCH_UM - METAL_BIG_UM)
        shapes = top.shapes(layout.layer(layer, FILL))
        for box in pieces(gaps, lines, dbu):
            shapes.insert(box)
        log(f"{name} filled, {time.time() - start:.0f} s")

    # Written under a temporary name, so that make never takes a broken
    # GDS for a finished one.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output + ".part", options)
    os.replace(args.output + ".part", args.output)
    log(f"wrote {args.output} in {time.time() - start:.0f} s, peak {rss_mb():.0f} MB")

    # ------------------------------------------------------------ report
    if args.report:
        die_um = die.width() * dbu
        layers = [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items())
        for name, layer in layers:
            overall, low, high = density(layout, top, layer, die_um, args.threads)
            log(f"density {name:8s} global {overall * 100:5.1f}%  "
                f"windows {low * 100:5.1f}% to {high * 100:5.1f}%")


if __name__ == "__main__":
    main()
