#!/usr/bin/env python3
"""Puts the 5% early and late derates into a timing view of graupel_pte, in place.

The view's writer leaves derates out, and a top does not derate the check arcs of a view, so the insertion
delay inside them would go underated. Each arc is split into the clock's insertion delay L, from the view's
own clock tree paths, and the rest, and each part takes the derate that flat timing gives it: launches and
late captures late, data early in hold checks, early captures early. Before the block's clock tree, L is the
planned insertion and stays as it is.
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
    args = parser.parse_args()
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

    pieces, done, counts = [], 0, {}
    for start, end in groups:
        group = text[start:end]
        kind = attribute(group, "timing_type")
        clock = attribute(group, "related_pin")
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            factor = held(late if kind.startswith("max") else early)
            rule = lambda v, f=factor: f * v
        elif kind in ("rising_edge", "falling_edge"):
            side = "min" if attribute(group, "sdf_cond") else "max"
            factor = early if side == "min" else late
            tree = insertion[clock][side]
            rule = lambda v, f=factor, t=tree: f * (v - t) + held(f) * t
        elif kind in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
            tree = insertion[clock]["min"]
            rule = lambda v, t=tree: late * (v + t) - held(early) * t
        elif kind in ("hold_rising", "hold_falling", "removal_rising", "removal_falling"):
            tree = insertion[clock]["max"]
            rule = lambda v, t=tree: held(late) * t - early * (t - v)
        elif kind in ("min_pulse_width", "minimum_period"):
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
          + "; insertion " + ", ".join(f"{pin} {times['min']:.3f} to {times['max']:.3f} ns" for pin, times in insertion.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
