#!/usr/bin/env python3
"""TopMetal2 wide-line spacing of a layout: lines wider than 5 um keep 5 um to every other TopMetal2 line
beside which they run for over 50 um (TM2.bR of the IHP SG13G2 layout rules)."""

import argparse
import sys

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
GDS_LAYER = (134, 0)


def top_metal2(args):
    """The TopMetal2 shapes of the layout's top cell, merged, and the database unit."""
    layout = db.Layout()
    if args.layout.endswith(".def"):
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
        layout.read(args.layout, options)
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).name == "TopMetal2"]
    else:
        layout.read(args.layout)
        layers = [layout.find_layer(*GDS_LAYER)]
    shapes = db.Region()
    for index in layers:
        if index is not None:
            shapes += db.Region(layout.top_cell().begin_shapes_rec(index))
    return shapes.merged(), layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS of the layout, or its DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--report", help="file for the violations")
    args = parser.parse_args()

    lines, dbu = top_metal2(args)
    if lines.is_empty():
        print(f"tm2 spacing: no TopMetal2 shapes in {args.layout}")
        return 1
    half = round(WIDE / 2 / dbu)
    wide = lines.sized(-half).sized(half) & lines
    found = wide.separation_check(lines, round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu), None)
    found += wide.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu), None)

    # closest approach of a wide line to another line over a run of more than 50 um, for the record
    reach = round(10 * SPACE / dbu)
    near = wide.separation_check(lines, reach, False, db.Metrics.Euclidian, None, round(RUN / dbu), None)
    near += wide.space_check(reach, False, db.Metrics.Euclidian, None, round(RUN / dbu), None)
    closest = min((pair.distance() * dbu for pair in near.each()), default=None)

    print(f"tm2 spacing: {lines.count()} TopMetal2 lines, {wide.count()} parts wider than {WIDE:g} um")
    print("tm2 spacing: closest wide-line neighbour over a run of more than "
          f"{RUN:g} um: " + (f"{closest:.2f} um" if closest is not None else f"none within {10 * SPACE:g} um"))
    markers = []
    for pair in found.each():
        box = pair.bbox()
        markers.append(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
                       f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if args.report:
        with open(args.report, "w") as report:
            report.writelines(line + "\n" for line in markers)
    for line in markers[:20]:
        print(f"FAILED: TopMetal2 spacing {line}")
    if markers:
        print(f"tm2 spacing: {len(markers)} violations of {SPACE:g} um")
        return 1
    print("tm2 spacing: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
