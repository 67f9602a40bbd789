#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_sample_in", "u_envelope", "u_detector", "u_measure", "u_align", "u_record", "u_chain", "u_regif",
         "u_core_reset"]
MACROS = ["u_cap0", "u_cap1", "u_tmpl", "u_ring0", "u_ring1", "u_ring2", "u_ring3"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Groups of cells that the flow adds, by name. Cells that synthesis or the timing repair left without a unit
# in their name (_123_, remap123, eco1_cell_12) are logic of some unit and are placed by connection.
NAMED_GROUPS = [
    ("clock tree buffers", re.compile(r"^(clkbuf_|clk_core_|clk_reg_|u_\w+_u_macro(_lower|_upper)?_clock_buffer)")),
    ("scan", re.compile(r"^scan_(en_tree|out|in)_")),
    ("reset tree", re.compile(r"^reset_tree_")),
    ("spare cells", re.compile(r"^spare_")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|fanout|hold|input|output|max_cap|split|wire)\d+$")),
    ("fill, decap and antenna", re.compile(r"^(FILLER_|ANTENNA_|DECAP_|TAP_|PHY_|fill_)")),
]
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+|eco\d+_cell_\d+)$")
CLOCK_GATE = re.compile(r"slgcp")
FLOP = re.compile(r"^sg13g2_s?df")

# Pins that every register shares with its neighbours whatever unit it is in, so connections through them say
# nothing of a cell's unit
SHARED_PINS = {"CLK", "GATE", "GCLK", "RESET_B", "SCE", "SCD", "A_CLK"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
LARGEST_NET = 24


class Failure(Exception):
    pass


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path} line {len(lines)} has no line end, so the file is cut off")
    header = lines[0].split("\t") if lines else []
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    where = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(header):
            raise Failure(f"{path} line {number} has {len(words)} fields, not {len(header)}")
        try:
            power = [float(words[where[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise Failure(f"{path} line {number} has a power that is not a number")
        name = words[where["instance"]]
        if name in instances:
            raise Failure(f"{path} line {number} repeats instance {name}")
        instances[name] = (words[where["cell"]], power)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_report(run):
    path = Path(run) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no figures")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    return figures


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    connections = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net and not net.startswith(("1'b", "{")):
                pins.append((pin, plain(net)))
        connections[plain(match.group(2))] = pins
    if not connections:
        raise Failure(f"{path} holds no cell")
    return connections


def unit_of_name(name):
    head = name.split(".")[0]
    return head if head in UNITS or head in MACROS else None


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13_"):
        return f"{name.split('.')[0]} macro"
    if CLOCK_GATE.search(cell):
        return "clock gates"
    for group, pattern in NAMED_GROUPS:
        if pattern.search(name):
            return group
    unit = unit_of_name(name)
    if unit in MACROS:
        return f"{unit} wrapper"
    if unit:
        return unit
    if ANONYMOUS.match(name):
        return None
    return "other"


def place_by_connection(instances, connections, units):
    # A cell goes with the unit that its output feeds: the unit of a named net that it drives, else the most
    # common unit among its loads, in rounds back from the registers. Cells that feed no placed cell (ports,
    # open outputs) then go with the unit that drives them.
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, pins in connections.items():
        for pin, net in pins:
            if pin in SHARED_PINS:
                continue
            (drivers if pin in OUTPUT_PINS else loads)[net].append(name)
    open_cells = {name for name in instances if units.get(name) is None and name in connections}
    for sides in (OUTPUT_PINS, None):
        while open_cells:
            chosen = {}
            for name in open_cells:
                votes = Counter()
                for pin, net in connections[name]:
                    if pin in SHARED_PINS or len(drivers[net]) + len(loads[net]) > LARGEST_NET:
                        continue
                    output = pin in OUTPUT_PINS
                    if sides is not None and not output:
                        continue
                    named = unit_of_name(net)
                    if named:
                        votes[named] += 2
                    for other in (loads[net] if output else drivers[net]):
                        if units.get(other):
                            votes[units[other]] += 1
                if votes:
                    chosen[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not chosen:
                break
            units.update(chosen)
            open_cells -= set(chosen)


def gated_flops(instances, connections):
    # A flop is gated when its clock, traced back through buffers and inverters, leaves a clock gate
    driver_of = {}
    for name, pins in connections.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver_of[net] = name
    gated = {}
    for name, (cell, _) in instances.items():
        if not FLOP.match(cell):
            continue
        net = dict(connections.get(name, [])).get("CLK")
        seen = 0
        while net in driver_of and seen < 64:
            driver = driver_of[net]
            if CLOCK_GATE.search(instances.get(driver, ("",))[0]):
                break
            net = dict(connections[driver]).get("A")
            seen += 1
        gated[name] = net in driver_of
    return gated


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit of graupel_pte")
    parser.add_argument("--run", required=True, help="the sign-off run folder, holding power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that the power check read")
    arguments = parser.parse_args()

    try:
        instances = read_instances(arguments.run)
        figures = read_report(arguments.run)
        connections = read_netlist(arguments.netlist)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # NAMED CELLS
    groups = {}
    units = {}
    for name, (cell, _) in instances.items():
        groups[name] = group_of(name, cell)
        unit = unit_of_name(name)
        if unit and not cell.startswith("RM_IHPSG13_"):
            units[name] = unit
    absent = [name for name, group in groups.items() if group is None and name not in connections]
    if absent:
        print(f"FAIL {len(absent)} cells of the power list are not in the netlist, such as {absent[0]}")
        return 1

    # CELLS PLACED BY CONNECTION
    place_by_connection(instances, connections, units)
    by_connection = Counter()
    for name, group in groups.items():
        if group is None:
            unit = units.get(name)
            if unit is None:
                groups[name] = "logic of no unit"
            else:
                groups[name] = f"{unit} wrapper" if unit in MACROS else unit
            by_connection[groups[name]] += 1

    # TABLE
    gated = gated_flops(instances, connections)
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flops = defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, power) in instances.items():
        row = totals[groups[name]]
        row[0] += 1
        for n in range(4):
            row[n + 1] += power[n] * 1e3
        if name in gated:
            flops[groups[name]][0] += 1
            flops[groups[name]][1] += 0 if gated[name] else 1
            flops[groups[name]][2] += power[3] * 1e3
    order = UNITS + [f"{macro} {part}" for macro in MACROS for part in ("macro", "wrapper")] + \
        ["clock tree buffers", "clock gates", "reset tree", "scan", "repair buffers", "spare cells",
         "fill, decap and antenna", "logic of no unit", "other"]
    power_mw = figures["power_mw"]
    print(f"{'unit':24} {'cells':>6} {'by_connection':>13} {'flops':>5} {'ungated':>7} {'flops_mw':>8} "
          f"{'internal_mw':>11} {'switching_mw':>12} {'leakage_mw':>10} {'total_mw':>9} {'share':>6}")
    for group in order + sorted(set(totals) - set(order)):
        if group not in totals:
            continue
        cells, internal, switching, leakage, total = totals[group]
        flop_count, ungated, flop_power = flops[group]
        print(f"{group:24} {cells:6d} {by_connection[group]:13d} {flop_count:5d} {ungated:7d} {flop_power:8.3f} "
              f"{internal:11.3f} {switching:12.3f} "
              f"{leakage:10.4f} {total:9.3f} {100 * total / power_mw:5.1f}%")

    # SUM AGAINST THE RUN
    sums = [sum(row[n] for row in totals.values()) for n in range(1, 5)]
    flop_sums = [sum(row[n] for row in flops.values()) for n in range(3)]
    print(f"{'sum':24} {len(instances):6d} {sum(by_connection.values()):13d} {flop_sums[0]:5d} {flop_sums[1]:7d} "
          f"{flop_sums[2]:8.3f} {sums[0]:11.3f} {sums[1]:12.3f} {sums[2]:10.4f} "
          f"{sums[3]:9.3f}")
    print(f"{'report.json':24} {'':6} {'':13} {'':5} {'':7} {'':8} {figures['internal_power_mw']:11.3f} "
          f"{figures['switching_power_mw']:12.3f} {figures['leakage_power_mw']:10.4f} {power_mw:9.3f}")
    failed = False
    checks = [("power_mw", sums[3], power_mw), ("internal_power_mw", sums[0], figures["internal_power_mw"]),
              ("switching_power_mw", sums[1], figures["switching_power_mw"]),
              ("leakage_power_mw", sums[2], figures["leakage_power_mw"])]
    for figure, measured, reported in checks:
        if abs(measured - reported) > max(0.001, 1e-4 * abs(reported)):
            print(f"FAIL the units add to {measured:.4f} mW of {figure}, the run gives {reported:.4f} mW")
            failed = True
    if "other" in totals:
        print(f"note: {totals['other'][0]} cells have a name that no group takes")
    unplaced = sum(1 for group in groups.values() if group == "logic of no unit")
    if unplaced:
        print(f"note: {unplaced} cells reach no named cell or net and stand as logic of no unit")
    if failed:
        return 1
    print(f"PASS power_units: {len(instances)} instances add to {sums[3]:.3f} mW, the run gives {power_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
