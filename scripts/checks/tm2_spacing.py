#!/usr/bin/env python3
# =============================================================================
# tm2_spacing.py   Space beside wide TopMetal2 lines
# =============================================================================

import argparse
import os
import sys

import klayout.db as db

# TopMetal2 lines wider than 5 um keep 5 um to any TopMetal2 line that runs
# beside them for over 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# Spaces up to this distance are measured, so that the figure shows the
# margin and not only a pass.
SEARCH_UM = 20.0

TOPMETAL2 = (134, 0)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or DEF while the GDS does not exist")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEF files for a DEF")
    parser.add_argument("--layer-map", help="layer map from DEF purposes to GDS layers")
    parser.add_argument("--top", default="hawksbill_chip", help="top cell, where the layout holds several")
    parser.add_argument("--label", default="chip")
    parser.add_argument("--markers", help="file for the places that fail")
    return parser.parse_args()


def read_layout(arguments):
    if not os.path.isfile(arguments.layout):
        sys.exit(f"tm2_spacing: layout not found: {arguments.layout}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        if not arguments.layer_map or not arguments.lef:
            sys.exit("tm2_spacing: a DEF needs --lef and --layer-map")
        for path in arguments.lef + [arguments.layer_map]:
            if not os.path.isfile(path):
                sys.exit(f"tm2_spacing: not found: {path}")
        config = options.lefdef_config
        config.map_file = arguments.layer_map
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        options.lefdef_config = config
        print("tm2_spacing: DEF read, so pads and lanes are seen as their abstracts")
    layout.read(arguments.layout, options)
    return layout


def main():
    arguments = parse_arguments()
    layout = read_layout(arguments)
    tops = layout.top_cells()
    if len(tops) == 1:
        top = tops[0]
    else:
        named = [cell for cell in tops if cell.name == arguments.top]
        if not named:
            sys.exit(f"tm2_spacing: no top cell {arguments.top} among {[cell.name for cell in tops]}")
        top = named[0]
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        sys.exit(f"tm2_spacing: no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.layout}")
    dbu = layout.dbu

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        sys.exit("tm2_spacing: TopMetal2 is empty")

    # Lines wider than 5 um are what is left of the metal after it is shrunk
    # by half that width and grown back. A line of exactly 5 um vanishes.
    half = round(WIDE_UM / 2.0 / dbu)
    wide = metal.sized(-half).sized(half)

    # Spaces between any TopMetal2 edges with a run of over 50 um, measured as
    # the projection of one edge onto the other. A space counts where one of
    # its two edges lies on a wide line.
    pairs = metal.space_check(round(SEARCH_UM / dbu), False, db.Region.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    distances = []
    for pair in pairs.each():
        if any(not db.Edges([edge]).interacting(wide).is_empty() for edge in (pair.first, pair.second)):
            distances.append((pair.distance() * dbu, pair))
    distances.sort(key=lambda item: item[0])

    print(f"tm2_spacing: {arguments.layout}, {metal.count()} TopMetal2 shapes, {wide.count()} wide, "
          f"{len(distances)} spaces under {SEARCH_UM:.0f} um with a run over {RUN_UM:.0f} um")
    failing = [pair for distance, pair in distances if distance < SPACE_UM - dbu / 2]
    if arguments.markers:
        with open(arguments.markers, "w") as markers:
            for pair in failing:
                box = pair.bbox()
                markers.write(f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} "
                              f"{pair.distance() * dbu:.3f}\n")
    if distances:
        smallest, pair = distances[0]
        box = pair.bbox()
        where = f"at ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f}) um, {len(failing)} places under {SPACE_UM:.0f} um"
    else:
        smallest = SEARCH_UM
        where = f"no space under {SEARCH_UM:.0f} um beside a wide line"
    print(f"check tm2_wide_space_um {smallest:10.3f} >= {SPACE_UM:8.3f} um {arguments.label} {where}")
    print("session complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
