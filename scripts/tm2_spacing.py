#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py  Spacing of wide TopMetal2 lines over long runs
# ----------------------------------------------------------------------------
"""Check that TopMetal2 lines keep 5 um from their neighbours where one of
them is wider than 5 um and the two run side by side for over 50 um.

Reads a GDS, or a DEF with the LEF files that it needs. Drawn shapes and fill
count, in every cell of the hierarchy, so the core ring, the straps and the
pads' own metal are all seen. Exits 1 on a violation and 2 when the layout
cannot be read or holds no TopMetal2.
"""

import argparse
import os
import sys

import klayout.db as db

# ============================================================================
# Rule
# ============================================================================

TOP_METAL2 = 134
DATATYPES = (0, 22)             # drawing, fill
WIDE_UM = 5.0                   # a line wider than this is wide
SPACE_UM = 5.0                  # least space next to a wide line
RUN_UM = 50.0                   # over a parallel run longer than this


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech",
                           "klayout", "tech")
        config = options.lefdef_config
        config.map_file = os.path.join(kit, "sg13g2.map")
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def top_metal2(layout):
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2 and info.datatype in DATATYPES:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def violations(region, dbu):
    wide_half = int(round(WIDE_UM / 2 / dbu)) + 1
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1

    # Parts of lines wider than WIDE_UM survive an erosion by half of it
    wide = region.sized(-wide_half).sized(wide_half) & region

    # Every space or notch under SPACE_UM whose facing edges overlap by
    # more than RUN_UM, kept where the gap touches a wide part on one side
    pairs = region.space_check(space, False, db.Metrics.Projection,
                               None, run, None)
    found = db.EdgePairs()
    for pair in pairs.each():
        gap = db.Region(pair.polygon(0)).sized(2)
        if not (gap & wide).is_empty():
            found.insert(pair)
    return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="GDS, or DEF with --lef")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file for a DEF, technology first")
    parser.add_argument("--markers", help="write violations to this GDS")
    arguments = parser.parse_args()

    try:
        layout = read_layout(arguments.layout, arguments.lef)
    except Exception as error:
        print(f"TopMetal2 spacing: cannot read {arguments.layout}: {error}")
        return 2

    region = top_metal2(layout)
    if region.is_empty():
        print(f"TopMetal2 spacing: no TopMetal2 in {arguments.layout}")
        return 2

    found = violations(region, layout.dbu)
    wide_count = region.sized(-int(round(WIDE_UM / 2 / layout.dbu)) - 1).count()
    print(f"TopMetal2 spacing: {region.count()} shapes, {wide_count} wide parts, "
          f"{found.count()} violations")

    for pair in list(found.each())[:20]:
        box = pair.bbox()
        print(f"  {pair.distance() * layout.dbu:6.2f} um at "
              f"{box.left * layout.dbu:9.2f} {box.bottom * layout.dbu:9.2f} "
              f"{box.right * layout.dbu:9.2f} {box.top * layout.dbu:9.2f}")

    if arguments.markers:
        markers = db.Layout()
        markers.dbu = layout.dbu
        cell = markers.create_cell("tm2_spacing")
        cell.shapes(markers.layer(TOP_METAL2, 0)).insert(found.polygons(1))
        markers.write(arguments.markers)

    return 1 if found.count() else 0


if __name__ == "__main__":
    sys.exit(main())
