#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ["u_cap0.u_macro_lower", "u_cap0.u_macro_upper", "u_cap1.u_macro_lower", "u_cap1.u_macro_upper",
          "u_tmpl.u_macro_lower", "u_tmpl.u_macro_upper", "u_ring0.u_macro", "u_ring1.u_macro", "u_ring2.u_macro",
          "u_ring3.u_macro"]
CELLS = {macro: "RM_IHPSG13_1P_256x64_c2_bm_bist" if macro.startswith("u_tmpl.") else "RM_IHPSG13_1P_256x32_c2_bm_bist"
         for macro in MACROS}

# State s is {A_MEN, A_WEN, A_REN} read as a binary number
STATES = [f"state{s}" for s in range(8)]
PINS = ["addr", "din", "bm", "men", "wen", "ren"]
LIBERTY_PINS = {"addr": "A_ADDR", "din": "A_DIN", "bm": "A_BM", "men": "A_MEN", "wen": "A_WEN", "ren": "A_REN"}
FIELDS = ["clocks"] + STATES + ["unknown"] + [f"{pin}_{edge}" for pin in PINS for edge in ("rise", "fall")]

# Sums of the run's rows must agree with its figures to this, in mW
SUM_TOLERANCE_MW = 0.001


class Failure(Exception):
    pass


def state_name(state):
    return "&".join(("" if state >> (2 - bit) & 1 else "!") + pin
                    for bit, pin in enumerate(("A_MEN", "A_WEN", "A_REN")))


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_figures(path):
    text = read_text(path)
    if "BENCH PASS" not in text:
        raise Failure(f"{path} has no BENCH PASS, so the run's states are not taken")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    for name in ("traffic_start_ns", "traffic_end_ns"):
        if name not in figures:
            raise Failure(f"{path} prints no FIGURE {name}")
    return figures


def read_states(path):
    lines = read_text(path).splitlines()
    expected = "clocks " + " ".join(FIELDS[1:])
    if not lines or not lines[0].startswith("#") or not lines[0].rstrip().endswith(expected):
        raise Failure(f"{path} does not start with the counter's header (each macro: {expected})")
    width = 1 + len(MACROS) * len(FIELDS)
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != width or not all(word.isdigit() for word in words):
            raise Failure(f"{path} line {number} cannot be read: {line[:60]!r}")
        rows.append([int(word) for word in words])
    if len(rows) < 2:
        raise Failure(f"{path} holds fewer than two clocks")
    return rows


def pin_block(text, pin):
    # The bus-wide pin group (A_DIN[31:0]) or the scalar pin (A_MEN), up to the next pin or bus
    match = re.search(r"\bpin\s*\(\s*" + pin + r"(\[\d+:\d+\])?\s*\)", text)
    if not match:
        return None
    end = re.search(r"\n\s*(pin|bus)\s*\(", text[match.end():])
    return text[match.end():match.end() + end.start()] if end else text[match.end():]


def internal_powers(block):
    found = []
    for start in re.finditer(r"internal_power\s*\(\s*\)\s*\{", block):
        depth = 1
        end = start.end()
        while depth and end < len(block):
            depth += {"{": 1, "}": -1}.get(block[end], 0)
            end += 1
        body = block[start.end():end]
        when = re.search(r'when\s*:\s*"([^"]+)"', body)
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', body)
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', body)
        if rise and fall:
            found.append((when.group(1).replace(" ", "") if when else "", float(rise.group(1)),
                          float(fall.group(1))))
    return found


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        clock = pin_block(text, "A_CLK")
        if not cell or clock is None:
            raise Failure(f"{path} has no cell with an A_CLK pin")
        energies = {when: rise for when, rise, fall in internal_powers(clock)}
        states = []
        for state in range(8):
            name = state_name(state)
            if name not in energies:
                raise Failure(f"{path}: A_CLK has no rise energy for {name}")
            states.append(energies[name])

        # Other pins: the larger of their states' energies, so that what is left out is bounded from above
        pins = {}
        for pin, liberty_pin in LIBERTY_PINS.items():
            block = pin_block(text, liberty_pin)
            powers = internal_powers(block) if block is not None else []
            if not powers:
                raise Failure(f"{path}: no internal power found for {liberty_pin}")
            pins[pin] = (max(rise for _, rise, _ in powers), max(fall for _, _, fall in powers))

        leakage = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not leakage or not unit or unit.group(1) not in ("nW", "uW", "mW"):
            raise Failure(f"{path}: no cell leakage with a unit of nW, uW or mW")
        scale = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
        cells[cell.group(1)] = {"states": states, "pins": pins, "leakage_mw": float(leakage.group(1)) * scale}
    return cells


def read_power_run(run):
    report = Path(run) / "report.json"
    try:
        figures = json.loads(read_text(report))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Failure(f"{report} has no figures")
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{report} has no figure {name}")

    table = Path(run) / "power" / "instances.tsv"
    lines = read_text(table).splitlines()
    header = lines[0].split("\t") if lines else []
    columns = ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]
    if any(column not in header for column in columns):
        raise Failure(f"{table} lacks one of the columns {', '.join(columns)}")
    index = {column: header.index(column) for column in columns}
    macros = {}
    total_mw = 0.0
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            values = {column: float(words[index[column]]) * 1e3 for column in columns[1:]}
        except (IndexError, ValueError):
            raise Failure(f"{table} line {number} cannot be read: {line[:60]!r}")
        total_mw += values["total_w"]
        name = words[index["instance"]]
        if name in MACROS:
            macros[name] = values
    missing = [macro for macro in MACROS if macro not in macros]
    if missing:
        raise Failure(f"{table} has no row for {', '.join(missing)}")

    macro_mw = sum(values["total_w"] for values in macros.values())
    if abs(macro_mw - figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
        raise Failure(f"the {len(MACROS)} macros' rows add to {macro_mw:.4f} mW, but the run's macro_power_mw is "
                      f"{figures['macro_power_mw']:.4f} mW")
    if abs(total_mw - figures["power_mw"]) > SUM_TOLERANCE_MW:
        raise Failure(f"the rows of {table} add to {total_mw:.4f} mW, but the run's power_mw is "
                      f"{figures['power_mw']:.4f} mW")
    return figures, macros


def main():
    parser = argparse.ArgumentParser(description="Block power with the macros taken from their joint enable states")
    parser.add_argument("--log", required=True, help="the workload run's log, with the bench's FIGURE lines")
    parser.add_argument("--states", required=True, help="the running totals that the state counter wrote")
    parser.add_argument("--liberty", action="append", default=[], help="a macro's typical Liberty file")
    parser.add_argument("--power-run", required=True, help="the sign-off run folder whose power check ran")
    parser.add_argument("--limit-mw", type=float, required=True, help="the goal for the block's power")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.log)
        rows = read_states(arguments.states)
        cells = read_liberty(arguments.liberty)
        run, signoff = read_power_run(arguments.power_run)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    missing = sorted({CELLS[macro] for macro in MACROS} - set(cells))
    if missing:
        print(f"FAIL no Liberty given for {', '.join(missing)}")
        return 1

    # WINDOW
    # Edges from the start up to, not including, the end
    start_ps = figures["traffic_start_ns"] * 1000
    end_ps = figures["traffic_end_ns"] * 1000
    before = [row for row in rows if row[0] < start_ps]
    inside = [row for row in rows if row[0] < end_ps]
    if not before or len(inside) == len(rows) or len(inside) <= len(before):
        print(f"FAIL the states do not cover the window {figures['traffic_start_ns']} to "
              f"{figures['traffic_end_ns']} ns")
        return 1
    window_ns = (end_ps - start_ps) / 1000
    if abs(window_ns - run["workload_ns"]) > 0.5:
        print(f"FAIL the run's window is {window_ns:g} ns, the power run's {run['workload_ns']:g} ns")
        return 1
    # Each row is an edge of the first macro's clock, so the window's clocks are counted rather than divided
    # out: with a period of 6.666 ns the window's whole-ns ends fall between edges.
    period_ps = Counter(b[0] - a[0] for a, b in zip(rows, rows[1:])).most_common(1)[0][0]
    window_clocks = len(inside) - len(before)
    if abs(window_clocks - (end_ps - start_ps) / period_ps) > 1:
        print(f"FAIL {window_clocks} clock edges in the window, for {(end_ps - start_ps) / period_ps:.1f} periods")
        return 1
    print(f"window {figures['traffic_start_ns']} to {figures['traffic_end_ns']} ns ({window_ns:.0f} ns), "
          f"clock {period_ps / 1000:g} ns, {window_clocks} clocks")

    counts = {}
    for index, macro in enumerate(MACROS):
        base = 1 + index * len(FIELDS)
        counts[macro] = {field: inside[-1][base + n] - before[-1][base + n] for n, field in enumerate(FIELDS)}
        moved = counts[macro]
        if moved["unknown"]:
            print(f"FAIL {macro}: an enable is x or z at {moved['unknown']} clock edges in the window")
            return 1
        if sum(moved[state] for state in STATES) != moved["clocks"] or moved["clocks"] != window_clocks:
            print(f"FAIL {macro}: {sum(moved[state] for state in STATES)} clocks classified, "
                  f"{moved['clocks']} clock edges, {window_clocks} clocks in the window")
            return 1

    # STATES
    print("clocks in each state of {A_MEN, A_WEN, A_REN}")
    print(f"{'macro':20} " + " ".join(f"{format(s, '03b'):>6}" for s in range(8)))
    for macro in MACROS:
        print(f"{macro:20} " + " ".join(f"{counts[macro][state]:6d}" for state in STATES))

    # MACROS
    # Joint: each clock at the energy of its own state. Product: each state weighted by the product of the pins'
    # probabilities, as if the three pins were independent.
    print("macro power (mW): joint states, product of the pins' probabilities, sign-off internal and total")
    print(f"{'macro':20} {'joint':>7} {'product':>7} {'signoff_int':>11} {'signoff':>7}  states that part (joint/product)")
    totals = Counter()
    parting = {}
    for macro in MACROS:
        cell = cells[CELLS[macro]]
        moved = counts[macro]
        clocks = moved["clocks"]
        probability = [sum(moved[f"state{s}"] for s in range(8) if s >> (2 - bit) & 1) / clocks for bit in range(3)]
        joint = []
        product = []
        for state in range(8):
            weight = 1.0
            for bit in range(3):
                weight *= probability[bit] if state >> (2 - bit) & 1 else 1 - probability[bit]
            joint.append(moved[f"state{state}"] * cell["states"][state] / window_ns)
            product.append(weight * clocks * cell["states"][state] / window_ns)
        parting[macro] = [(state, joint[state], product[state]) for state in range(8)
                          if abs(joint[state] - product[state]) >= 0.001]
        totals["joint"] += sum(joint)
        totals["product"] += sum(product)
        totals["signoff_internal"] += signoff[macro]["internal_w"]
        totals["signoff"] += signoff[macro]["total_w"]
        text = ", ".join(f"{format(s, '03b')} {j:.3f}/{p:.3f}" for s, j, p in parting[macro]) or "none"
        print(f"{macro:20} {sum(joint):7.3f} {sum(product):7.3f} {signoff[macro]['internal_w']:11.3f} "
              f"{signoff[macro]['total_w']:7.3f}  {text}")
    print(f"{'macros':20} {totals['joint']:7.3f} {totals['product']:7.3f} {totals['signoff_internal']:11.3f} "
          f"{totals['signoff']:7.3f}")

    # LEFT OUT
    # Other input pins at the larger energy of their states, per counted toggle; the macros' output nets and
    # leakage as sign-off and the Liberty give them
    pins_mw = 0.0
    for macro in MACROS:
        cell = cells[CELLS[macro]]
        moved = counts[macro]
        pins_mw += sum(moved[f"{pin}_rise"] * cell["pins"][pin][0] + moved[f"{pin}_fall"] * cell["pins"][pin][1]
                       for pin in PINS) / window_ns
    leakage_mw = sum(cells[CELLS[macro]]["leakage_mw"] for macro in MACROS)
    switching_mw = sum(signoff[macro]["switching_w"] for macro in MACROS)
    print(f"left out of the macros' part: other input pins at most {pins_mw:.4f} mW, "
          f"leakage {leakage_mw:.4f} mW (Liberty), output nets {switching_mw:.4f} mW (sign-off switching)")

    # BLOCK
    rest = run["power_mw"] - run["macro_power_mw"]
    estimate = rest + totals["joint"]
    print(f"sign-off power_mw {run['power_mw']:.3f}, of which macros {run['macro_power_mw']:.3f}, rest {rest:.3f}")
    print(f"estimate {estimate:.3f} mW (rest {rest:.3f} + macros by joint states {totals['joint']:.3f}), "
          f"goal {arguments.limit_mw:g} mW")
    period_ns = period_ps / 1000
    print(f"per clock of {period_ns:g} ns: sign-off {run['power_mw'] * period_ns:.1f} pJ (macros "
          f"{run['macro_power_mw'] * period_ns:.1f}), estimate {estimate * period_ns:.1f} pJ (macros "
          f"{totals['joint'] * period_ns:.1f}), goal {arguments.limit_mw * period_ns:.1f} pJ")
    if estimate > arguments.limit_mw:
        print(f"FAIL power_estimate {estimate:.3f} mW is above the goal of {arguments.limit_mw:g} mW")
        return 1
    print("PASS power_estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
