#!/usr/bin/env python3
"""Puts the 5% early and late derates into the delay arcs of a timing view of graupel_pte, in place.

The view's writer derates the check arcs by the constraints' derates, but leaves the delay arcs from the clock
to the outputs and the clock tree paths as they are, and a top leaves a view that holds its derates underated.
Each delay arc is split into the insertion delay L of the register behind its pin and the rest, and each part
takes the derate that flat timing gives it. Before the block's clock tree, L is the planned insertion and
stays as it is.
"""

import argparse
import re
import sys

TABLES = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def timing_groups(text):
    """(start, end) of each timing() group."""
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth, at = 1, match.end()
        while depth:
            at = min(i for i in (text.find("{", at), text.find("}", at)) if i != -1)
            depth += 1 if text[at] == "{" else -1
            at += 1
        yield match.start(), at


def attribute(group, name):
    found = re.search(rf"{name}\s*:\s*\"?([^\";]+)\"?\s*;", group)
    return found.group(1).strip() if found else None


def scaled(group, rule):
    def table(match):
        values = NUMBER.sub(lambda n: f"{rule(float(n.group())):.5f}", match.group(2))
        return match.group(1) + values + match.group(3)
    return TABLES.sub(table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--late", type=float, default=1.05)
    parser.add_argument("--early", type=float, default=0.95)
    parser.add_argument("--tree", type=int, choices=(0, 1), required=True, help="1 once the block has its clock tree")
    parser.add_argument("--insertion", help="lines of a pin and the insertion delay of the register behind it")
    args = parser.parse_args()
    behind = {}
    if args.insertion:
        for line in open(args.insertion):
            pin, time = line.split()
            behind[pin] = float(time)
    text = open(args.view).read()
    if "derates inside" in text:
        print(f"derate_view: {args.view} already holds its derates")
        return 1
    late, early = args.late, args.early

    # insertion delay of each clock, latest and earliest
    groups = list(timing_groups(text))
    insertion = {}
    for start, end in groups:
        group = text[start:end]
        kind = attribute(group, "timing_type")
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            owner = re.findall(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[:start])[-1]
            values = [float(n) for n in NUMBER.findall(" ".join(m.group(2) for m in TABLES.finditer(group)))]
            insertion.setdefault(owner, {})[kind[:3]] = max(values) if kind.startswith("max") else min(values)
    if not insertion:
        print(f"derate_view: no clock tree paths in {args.view}")
        return 1
    held = lambda factor: factor if args.tree else 1.0

    pieces, done, counts, own = [], 0, {}, 0
    for start, end in groups:
        group = text[start:end]
        kind = attribute(group, "timing_type")
        clock = attribute(group, "related_pin")
        pin = re.findall(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[:start])[-1]
        if pin in behind and clock in insertion:
            own += kind in ("rising_edge", "falling_edge")
            insertion[clock]["pin"] = {"min": behind[pin], "max": behind[pin]}
        elif clock in insertion:
            insertion[clock]["pin"] = insertion[clock]
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            factor = held(late if kind.startswith("max") else early)
            rule = lambda v, f=factor: f * v
        elif kind in ("rising_edge", "falling_edge"):
            side = "min" if attribute(group, "sdf_cond") else "max"
            factor = early if side == "min" else late
            tree = insertion[clock]["pin"][side]
            rule = lambda v, f=factor, t=tree: f * (v - t) + held(f) * t
        elif kind in ("min_pulse_width", "minimum_period") or kind.startswith(("setup_", "hold_", "recovery_", "removal_")):
            continue
        else:
            print(f"derate_view: timing_type {kind} is not handled")
            return 1
        pieces += [text[done:start], scaled(group, rule)]
        done = end
        counts[kind] = counts.get(kind, 0) + 1
    pieces.append(text[done:])
    result = "".join(pieces)
    result = result.replace('comment : "";', f'comment : "derates inside: late {late:g}, early {early:g}";', 1)
    open(args.view, "w").write(result)
    print("derate_view: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f"; {own} arcs by the register behind their pin; insertion "
          + ", ".join(f"{clock} {times['min']:.3f} to {times['max']:.3f} ns" for clock, times in insertion.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
