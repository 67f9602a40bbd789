#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def read_layout(def_file, lef_file, channels):
    text = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    core = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not units or not core:
        raise ReadError(f"{def_file}: no UNITS or no ROW lines")
    scale = float(units.group(1))
    size = re.search(r"^MACRO graupel_pte\b.*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", Path(lef_file).read_text(), re.M | re.S)
    if not size:
        raise ReadError(f"{lef_file}: no SIZE for graupel_pte")
    width, height = float(size.group(1)), float(size.group(2))
    boxes = {}
    for name in channels:
        place = re.search(rf"^\s+- {name} graupel_pte \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)
        if not place:
            raise ReadError(f"{def_file}: {name} is not placed")
        if place.group(3) not in ("N", "FN", "S", "FS"):
            raise ReadError(f"{def_file}: {name} is turned ({place.group(3)})")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes[name] = (x, y, x + width, y + height)
    rows = sorted({int(row[1]) / scale for row in core})
    height = min(b - a for a, b in zip(rows, rows[1:]))
    return boxes, rows + [rows[-1] + height]


def read_voltages(path, net, volts):
    nodes = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if reader.fieldnames != expected:
            raise ReadError(f"{path}: header {reader.fieldnames}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, voltage = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError) as error:
                raise ReadError(f"{path} line {number}: {error}") from None
            drop = volts - voltage if net == "VDD" else voltage
            nodes.append((row["Instance"], x, y, drop * 1000.0))
    if not nodes:
        raise ReadError(f"{path}: no nodes")
    return nodes


def region_of(x, y, top, bottom):
    if y >= top[3]:
        return "north"
    if y <= bottom[1]:
        return "south"
    if x <= top[0]:
        return "west"
    if x >= top[2]:
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser(description="Static drop of the pair's margins, rail by rail next to the "
                                     "instances, from a sign-off run's ir and layout folders.")
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/NET.voltage.csv and layout/final.def")
    parser.add_argument("--lef", required=True, help="graupel_pte's LEF abstract")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--rails", type=int, default=3, help="rails listed from each instance edge outwards")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        boxes, rows = read_layout(run / "layout" / "final.def", args.lef, ("u_ch0", "u_ch1"))
        nets = {net: read_voltages(run / "ir" / f"{net}.voltage.csv", net, args.volts) for net in ("VDD", "VSS")}
    except (OSError, ReadError) as error:
        print(f"FAIL {error}")
        return 1
    top, bottom = boxes["u_ch0"], boxes["u_ch1"]
    if abs(top[1] - bottom[3]) > 1e-6:
        print(f"FAIL u_ch0 does not sit on u_ch1 ({top[1]:.2f} against {bottom[3]:.2f})")
        return 1

    # EDGES AND ROUNDING
    def off_rows(edge):
        return min(abs(edge - row) for row in rows)
    print(f"u_ch0 top edge {top[3]:.2f} um, {off_rows(top[3]):.2f} um off the nearest row boundary; "
          f"u_ch1 bottom edge {bottom[1]:.2f} um, {off_rows(bottom[1]):.2f} um off")

    # RAILS NEXT TO THE INSTANCES
    def rail_of(y):
        return min(rows, key=lambda row: abs(row - y))
    print(f"{'margin':6} {'net':4} {'rail y':>8} {'to edge':>8} {'cells':>6} {'worst mV':>9} {'worst %':>8}  instance")
    worst = {}
    for net, nodes in nets.items():
        cells = [node for node in nodes if not node[0].startswith("FILLER_") and node[0] not in boxes]
        for name, x, y, drop in cells:
            region = region_of(x, y, top, bottom)
            if region and drop > worst.get((region, net), ("", 0, 0, -1.0))[3]:
                worst[(region, net)] = (name, x, y, drop)
        for region, edge, sign in (("north", top[3], 1), ("south", bottom[1], -1)):
            # A pin's node lies on its cell's pin, within half a row of the rail that feeds it.
            beside = [(rail_of(y), node) for node in cells for name, x, y, drop in [node]
                      if region_of(x, y, top, bottom) == region and top[0] <= x <= top[2]]
            for rail in sorted({rail for rail, node in beside}, key=lambda y: sign * (y - edge))[:args.rails]:
                on_rail = [node for at, node in beside if at == rail]
                name, x, y, drop = max(on_rail, key=lambda node: node[3])
                print(f"{region:6} {net:4} {rail:8.2f} {sign * (rail - edge):8.2f} {len(on_rail):6d} {drop:9.3f} "
                      f"{100 * drop / (1000 * args.volts):8.4f}  {name} ({x:.2f}, {y:.2f})")

    # WORST OF EACH MARGIN
    print(f"{'margin':6} {'net':4} {'worst mV':>9} {'worst %':>8}  instance")
    for region in ("north", "south", "west", "east"):
        for net in ("VDD", "VSS"):
            if (region, net) not in worst:
                print(f"FAIL no cell of the {region} margin on {net}")
                return 1
            name, x, y, drop = worst[(region, net)]
            print(f"{region:6} {net:4} {drop:9.3f} {100 * drop / (1000 * args.volts):8.4f}  {name} ({x:.2f}, {y:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
