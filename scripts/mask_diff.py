#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAMES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match:
            names.setdefault((int(match[1]), int(match[2])), entry.findtext("name"))
    if not names:
        raise Refused(f"no layer names in {path}")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        raise Refused(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        raise Refused(f"no top cell in {path}")
    if len(tops) > 1:
        raise Refused(f"{len(tops)} top cells in {path}: " + ", ".join(sorted(cell.name for cell in tops)))
    if top_name and tops[0].name != top_name:
        raise Refused(f"top cell {tops[0].name} in {path}, not {top_name}")
    return layout, tops[0]


def labels(layout, top, index):
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def difference(before, before_top, after, after_top, pair, args):
    before_index = before.find_layer(*pair)
    after_index = after.find_layer(*pair)
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = before.dbu
    for name, top, index in (("before", before_top, before_index), ("after", after_top, after_index)):
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    result = {"xor": db.Region(), "added": db.Region(), "removed": db.Region()}
    for name, region in result.items():
        processor.output(name, region)
    processor.queue("var xor_tile = before ^ after; _output(xor, xor_tile); "
                    "xor_tile.is_empty || _output(added, xor_tile & after); "
                    "xor_tile.is_empty || _output(removed, xor_tile & before)")
    processor.execute("mask diff %d/%d" % pair)
    return result, labels(before, before_top, before_index) ^ labels(after, after_top, after_index)


def compare(args):
    names = layer_names(args.layer_names)
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if before_top.name != after_top.name:
        raise Refused(f"top cells differ: {before_top.name} in {args.before}, {after_top.name} in {args.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Refused(f"database units differ: {before.dbu:g} um in {args.before}, {after.dbu:g} um in {args.after}")

    pairs = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    # XOR BY LAYER
    # Shapes are gathered through the whole hierarchy from the top cell, so every cell is compared as drawn
    # in place. Each layer is cut into tiles that run on several threads, since a flat XOR of Metal1 alone
    # takes over half a minute. Pieces cut at tile edges are merged again before they are counted. Labels
    # make no mask and are counted apart, as labels found in one file only.
    dbu_area = before.dbu * before.dbu
    rows = []
    for pair in sorted(pairs):
        result, label_changes = difference(before, before_top, after, after_top, pair, args)
        merged = result["xor"].merged()
        rows.append({
            "pair": pair,
            "name": names.get(pair, "-"),
            "area": merged.area() * dbu_area,
            "polygons": merged.count(),
            "added": result["added"].area() * dbu_area,
            "removed": result["removed"].area() * dbu_area,
            "labels": len(label_changes),
        })
    return before_top.name, before.dbu, rows


def write_report(args, top_name, dbu, rows, seconds):
    changed = [row for row in rows if row["polygons"]]
    labelled = [row for row in rows if row["labels"] and not row["polygons"]]
    lines = [
        f"before {args.before} sha256 {sha256(args.before)}",
        f"after  {args.after} sha256 {sha256(args.after)}",
        f"top cell {top_name}, database unit {dbu:g} um, flattened",
        "",
        f"{'layer':<8} {'name':<22} {'status':<10} {'area (um2)':>14} {'polygons':>9} "
        f"{'added (um2)':>14} {'removed (um2)':>14} {'labels':>7}",
    ]
    for row in rows:
        if row["polygons"]:
            status = "changed"
        elif row["labels"]:
            status = "labels"
        else:
            status = "unchanged"
        layer = "%d/%d" % row["pair"]
        lines.append(f"{layer:<8} {row['name']:<22} {status:<10} {row['area']:>14.3f} {row['polygons']:>9d} "
                     f"{row['added']:>14.3f} {row['removed']:>14.3f} {row['labels']:>7d}")
    total = sum(row["area"] for row in changed)
    lines += [
        "",
        f"summary: {len(changed)} of {len(rows)} layers changed ("
        + (", ".join("%d/%d" % row["pair"] for row in changed) or "none")
        + f"), {total:.3f} um2 in {sum(row['polygons'] for row in changed)} polygons, "
        f"{len(labelled)} more with labels changed only, {seconds:.0f} s",
    ]
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between two final layouts of a block")
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--top", help="name that both top cells must have")
    parser.add_argument("--layer-names", default=os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_NAMES),
                        help="KLayout layer properties of the kit, for the layer names")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size of the XOR in um")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    start = time.time()
    try:
        top_name, dbu, rows = compare(args)
    except (Refused, OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"mask diff: FAILED: {error}")
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as report:
                report.write(f"FAILED: {error}\n")
        return 1
    write_report(args, top_name, dbu, rows, time.time() - start)
    return 0


if __name__ == "__main__":
    sys.exit(main())
