#!/usr/bin/env python3
import argparse
import struct
import zlib

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
MACRO_BLOCKS = {"Metal2", "Metal3", "Metal4"}


def read_guides(path, dbu):
    segments = []
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                x0, y0, x1, y1 = (int(word) / dbu for word in words[:4])
                segments.append((x0, y0, x1, y1, words[4]))
    return segments


def read_layout(path):
    die = None
    macros = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[0] == "die":
                die = [float(word) for word in words[1:5]]
            elif words[0] == "macro":
                macros.append(([float(word) for word in words[2:6]], words[6]))
    if die is None:
        raise SystemExit("congestion map: no die line in " + path)
    return die, macros


def colour(ratio):
    """Blue through green and yellow to red at full use, dark red above it."""
    stops = [(0.0, (40, 40, 120)), (0.4, (40, 150, 200)), (0.6, (60, 190, 80)), (0.8, (240, 220, 40)),
             (1.0, (230, 60, 30)), (1.3, (120, 0, 0))]
    ratio = min(max(ratio, 0.0), stops[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("layout", help="die and macro boxes in um, as the arrangement report writes them")
    parser.add_argument("png")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("report", help="the arrangement report, with each layer's resource from the global route")
    args = parser.parse_args()

    resource = {}
    with open(args.report) as report:
        for line in report:
            words = line.replace(",", "").split()
            if len(words) > 4 and words[:2] == ["global", "route"] and words[2] in LAYERS and words[3] == "resource":
                resource[words[2]] = int(words[4])
    if set(resource) != set(LAYERS):
        raise SystemExit("congestion map: no resource of " + " ".join(sorted(set(LAYERS) - set(resource))))
    die, macros = read_layout(args.layout)
    columns = int(round((die[2] - die[0]) / args.gcell + 0.5))
    rows = int(round((die[3] - die[1]) / args.gcell + 0.5))
    usage = {layer: [0] * (columns * rows) for layer in LAYERS}

    # A guide longer than one gcell is a wire along its layer and takes one track in each gcell it crosses.
    # Single-gcell guides only give a via its room and count nothing.
    segments = read_guides(args.guides, args.dbu)
    if not segments:
        raise SystemExit("congestion map: no guides in " + args.guides)
    for x0, y0, x1, y1, layer in segments:
        c0, c1 = int(round(x0 / args.gcell)), int(round(x1 / args.gcell)) - 1
        r0, r1 = int(round(y0 / args.gcell)), int(round(y1 / args.gcell)) - 1
        if c0 == c1 and r0 == r1:
            continue
        for row in range(max(r0, 0), min(r1, rows - 1) + 1):
            for column in range(max(c0, 0), min(c1, columns - 1) + 1):
                usage[layer][row * columns + column] += 1

    covered = [False] * (columns * rows)
    for (x0, y0, x1, y1), side in macros:
        for row in range(int(y0 // args.gcell), min(int((y1 - 1e-6) // args.gcell), rows - 1) + 1):
            for column in range(int(x0 // args.gcell), min(int((x1 - 1e-6) // args.gcell), columns - 1) + 1):
                covered[row * columns + column] = True

    # Each layer's tracks a gcell: the global route's resource spread evenly over the gcells open to the layer
    open_gcells = {layer: columns * rows - (sum(covered) if layer in MACRO_BLOCKS else 0) for layer in LAYERS}
    capacity = {layer: resource[layer] / open_gcells[layer] for layer in LAYERS}
    # Each layer's use over its capacity, as a mean over the gcell and its eight neighbours, since a single gcell
    # holds too few wires to read.
    ratios = {}
    for layer in LAYERS:
        ratios[layer] = [0.0] * (columns * rows)
        for row in range(rows):
            for column in range(columns):
                total = 0
                count = 0
                for r in range(max(row - 1, 0), min(row + 2, rows)):
                    for c in range(max(column - 1, 0), min(column + 2, columns)):
                        if covered[r * columns + c] and layer in MACRO_BLOCKS:
                            continue
                        total += usage[layer][r * columns + c]
                        count += 1
                if count:
                    ratios[layer][row * columns + column] = total / count / capacity[layer]

    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray(width * height * 3)
    full = 0
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            ratio = 0.0
            for layer in LAYERS:
                if covered[index] and layer in MACRO_BLOCKS:
                    continue
                ratio = max(ratio, ratios[layer][index])
            full += ratio > 1.0
            rgb = colour(ratio)
            if covered[index]:
                rgb = tuple(round(0.55 * value + 0.45 * 200) for value in rgb)
            for dy in range(args.scale):
                y = height - 1 - (row * args.scale + dy)
                for dx in range(args.scale):
                    offset = (y * width + column * args.scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    # macro outlines in white, with the pin edge drawn thick
    def paint(x, y):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = b"\xff\xff\xff"

    for (x0, y0, x1, y1), side in macros:
        px0, px1 = int(x0 / args.gcell * args.scale), int(x1 / args.gcell * args.scale)
        py0, py1 = int(y0 / args.gcell * args.scale), int(y1 / args.gcell * args.scale)
        for x in range(px0, px1 + 1):
            paint(x, py0)
            paint(x, py1)
        for y in range(py0, py1 + 1):
            paint(px0, y)
            paint(px1, y)
        for step in range(1, 4):
            if side == "south":
                for x in range(px0, px1 + 1):
                    paint(x, py0 + step)
            elif side == "north":
                for x in range(px0, px1 + 1):
                    paint(x, py1 - step)
            elif side == "west":
                for y in range(py0, py1 + 1):
                    paint(px0 + step, y)
            elif side == "east":
                for y in range(py0, py1 + 1):
                    paint(px1 - step, y)
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {columns} x {rows} gcells, {full} above their layer's mean capacity, {args.png}")


if __name__ == "__main__":
    main()
