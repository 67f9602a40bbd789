#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ["u_cap0.u_macro_lower", "u_cap0.u_macro_upper", "u_cap1.u_macro_lower", "u_cap1.u_macro_upper",
          "u_tmpl.u_macro_lower", "u_tmpl.u_macro_upper", "u_ring0.u_macro", "u_ring1.u_macro", "u_ring2.u_macro",
          "u_ring3.u_macro"]
CELLS = {macro: "RM_IHPSG13_1P_256x64_c2_bm_bist" if macro.startswith("u_tmpl.") else "RM_IHPSG13_1P_256x32_c2_bm_bist"
         for macro in MACROS}
FIELDS = ["clocks", "reads", "writes", "other", "idle_write"]

# Clock pin states of the macro's Liberty, with write and read enable complementary as the wrappers tie them
STATES = {
    "read": "A_MEN&!A_WEN&A_REN",
    "write": "A_MEN&A_WEN&!A_REN",
    "idle": "!A_MEN&!A_WEN&A_REN",
    "idle_write": "!A_MEN&A_WEN&!A_REN",
}


class Failure(Exception):
    pass


def read_figures(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if "BENCH PASS" not in text:
        raise Failure(f"{path} has no BENCH PASS, so the run's counts are not taken")
    for name in ("traffic_start_ns", "traffic_end_ns", "reported_pulses"):
        if name not in figures:
            raise Failure(f"{path} prints no FIGURE {name}")
    return figures


def read_counts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("#") or "idle_write" not in lines[0]:
        raise Failure(f"{path} does not start with the counter's header")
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


def read_clock_energies(paths):
    energies = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        clock = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
        if not cell or not clock:
            raise Failure(f"{path} has no cell with an A_CLK pin")
        end = re.search(r"\n\s*pin\s*\(", text[clock.end():])
        block = text[clock.end():clock.end() + end.start()] if end else text[clock.end():]
        states = {}
        for when, value in re.findall(
                r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)',
                block):
            states[when.replace(" ", "")] = float(value)
        missing = [name for name, when in STATES.items() if when not in states]
        if missing:
            raise Failure(f"{path}: A_CLK has no rise energy for {', '.join(missing)}")
        energies[cell.group(1)] = {name: states[when] for name, when in STATES.items()}
    return energies


def read_signoff_macros(run):
    table = Path(run) / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {table}: {error.strerror}")
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise Failure(f"{table} has no instance or total_w column")
    found = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) == len(header) and words[0] in MACROS:
            found[words[0]] = float(words[header.index("total_w")]) * 1e3
    missing = [macro for macro in MACROS if macro not in found]
    if missing:
        raise Failure(f"{table} has no row for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Macro accesses in the workload window of a testbench run")
    parser.add_argument("--log", required=True, help="the simulation's log, with the bench's FIGURE lines")
    parser.add_argument("--counts", required=True, help="the running totals that the counter wrote")
    parser.add_argument("--liberty", action="append", default=[], help="a macro's typical Liberty file")
    parser.add_argument("--power-run", help="a sign-off run folder, for its power of each macro")
    parser.add_argument("--history", help="the running totals of the detector's capture buffer writes by cause")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.log)
        rows = read_counts(arguments.counts)
        energies = read_clock_energies(arguments.liberty) if arguments.liberty else {}
        signoff = read_signoff_macros(arguments.power_run) if arguments.power_run else {}
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # WINDOW
    # Edges from the start up to, not including, the end
    start_ps = figures["traffic_start_ns"] * 1000
    end_ps = figures["traffic_end_ns"] * 1000
    before = [row for row in rows if row[0] < start_ps]
    inside = [row for row in rows if row[0] < end_ps]
    if not before or len(inside) == len(rows) or len(inside) <= len(before):
        print(f"FAIL the counts do not cover the window {figures['traffic_start_ns']} to "
              f"{figures['traffic_end_ns']} ns")
        return 1
    first = before[-1]
    last = inside[-1]
    period_ps = Counter(b[0] - a[0] for a, b in zip(rows, rows[1:])).most_common(1)[0][0]
    window_ns = (end_ps - start_ps) / 1000
    window_clocks = round((end_ps - start_ps) / period_ps)
    pulses = figures["reported_pulses"]
    if pulses <= 0:
        print(f"FAIL the run reports {pulses} pulses")
        return 1
    print(f"window {figures['traffic_start_ns']} to {figures['traffic_end_ns']} ns ({window_ns:.0f} ns), "
          f"clock {period_ps / 1000:g} ns, {window_clocks} clocks, {pulses} pulses")

    # TABLE
    heading = (f"{'macro':20} {'clock_edges':>11} {'reads':>6} {'writes':>6} {'enabled':>7} {'other':>5} "
               f"{'reads/pulse':>11} {'writes/pulse':>12} {'enabled/clock':>13}")
    if energies:
        heading += f" {'estimate_mw':>11}"
    if signoff:
        heading += f" {'signoff_mw':>10}"
    print(heading)
    failed = False
    totals = Counter()
    for index, macro in enumerate(MACROS):
        base = 1 + index * len(FIELDS)
        counts = {field: last[base + n] - first[base + n] for n, field in enumerate(FIELDS)}
        enabled = counts["reads"] + counts["writes"] + counts["other"]
        line = (f"{macro:20} {counts['clocks']:11d} {counts['reads']:6d} {counts['writes']:6d} {enabled:7d} "
                f"{counts['other']:5d} {counts['reads'] / pulses:11.1f} {counts['writes'] / pulses:12.1f} "
                f"{enabled / window_clocks:13.3f}")
        if energies:
            energy = energies.get(CELLS[macro])
            if energy is None:
                print(f"FAIL no Liberty given for {CELLS[macro]}")
                return 1
            idle = counts["clocks"] - enabled - counts["idle_write"]
            picojoules = (counts["reads"] * energy["read"] + counts["writes"] * energy["write"]
                          + idle * energy["idle"] + counts["idle_write"] * energy["idle_write"])
            estimate = picojoules / window_ns
            totals["estimate"] += estimate
            line += f" {estimate:11.3f}"
        if signoff:
            totals["signoff"] += signoff[macro]
            line += f" {signoff[macro]:10.3f}"
        print(line)
        if counts["other"]:
            print(f"FAIL {macro}: {counts['other']} clocks enabled with an unknown or both enables")
            failed = True
        if counts["clocks"] != window_clocks:
            print(f"note: {macro}'s clock pin has {counts['clocks']} edges in {window_clocks} clocks")
    # CAPTURE BUFFERS WRITTEN TOGETHER
    # A buffer is written in a clock when either of its two macros is.
    writes = FIELDS.index("writes")
    both = 0
    for earlier, later in zip(rows, rows[1:]):
        if start_ps <= later[0] < end_ps:
            moved = [sum(later[1 + MACROS.index(macro) * len(FIELDS) + writes]
                         - earlier[1 + MACROS.index(macro) * len(FIELDS) + writes]
                         for macro in MACROS if macro.startswith(buffer + "."))
                     for buffer in ("u_cap0", "u_cap1")]
            both += all(moved)
    print(f"clocks with both capture buffers written: {both} ({both / window_clocks:.3f} of the clocks)")

    # CAPTURE BUFFER WRITES BY CAUSE
    if arguments.history:
        try:
            lines = Path(arguments.history).read_text().splitlines()
        except OSError as error:
            print(f"FAIL cannot read {arguments.history}: {error.strerror}")
            return 1
        history = []
        for number, line in enumerate(lines[1:], start=2):
            words = line.split()
            if len(words) != 5 or not all(word.isdigit() for word in words):
                print(f"FAIL {arguments.history} line {number} cannot be read: {line[:60]!r}")
                return 1
            history.append([int(word) for word in words])
        earlier = [row for row in history if row[0] < start_ps]
        within = [row for row in history if row[0] < end_ps]
        if not earlier or len(within) == len(history):
            print(f"FAIL {arguments.history} does not cover the window")
            return 1
        moved = [b - a for a, b in zip(earlier[-1], within[-1])]
        print(f"capture buffer writes by cause: {moved[2]} clocks with both buffers taking history, "
              f"{moved[3]} with one, {moved[4]} capture writes")

    if energies or signoff:
        parts = []
        if energies:
            parts.append(f"estimate {totals['estimate']:.3f} mW")
        if signoff:
            parts.append(f"sign-off {totals['signoff']:.3f} mW")
        print(f"{len(MACROS)} macros: " + ", ".join(parts))
    if failed:
        return 1
    print("PASS macro_counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
