#!/usr/bin/env python3
"""Puts the 5% early and late derates into the delay arcs of a timing view of graupel_pte, in place.

The view's writer derates the check arcs by the constraints' derates, but leaves the delay arcs from the clock
to the outputs and the clock tree paths as they are, and a top leaves a view that holds its derates underated.
Each delay arc is split into the insertion delay L of the register behind its pin and the rest, and each part
takes the derate that flat timing gives it. Before the block's clock tree, L is the planned insertion and
stays as it is.

The setup arcs of an input whose paths into a clock are bounded as crossings, without clock latency, get
back the insertion that the writer took off them, measured by flow/views.tcl for each edge of the input.
That insertion follows the clock pin's transition as the clock's earliest tree path does.
"""

import argparse
import re
import sys

TABLES = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)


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


def templates(text):
    """{template: {variable: index values}} of each lookup table template."""
    found = {}
    for match in TEMPLATE.finditer(text):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = dict(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body))
        found[match.group(1)] = {name: [float(n) for n in NUMBER.findall(indices.get(number, ""))]
                                 for number, name in variables.items()}
    return found


def interpolated(points, values, at):
    """Linear interpolation in a one-dimensional table, extended beyond its ends."""
    if len(points) == 1:
        return values[0]
    upper = next((i for i in range(1, len(points) - 1) if points[i] >= at), len(points) - 1)
    low, high = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def crossing(group, shapes, bases, shift):
    """Adds the base of the table's edge and shift(related pin transition) to every entry of each constraint
    table of a check arc."""
    def table(match):
        edge = match.group(1).split("_")[0].strip()
        if edge not in bases:
            raise ValueError(f"no insertion for the {edge} constraint")
        template = re.search(r"\(\s*(\w+)\s*\)", match.group(1)).group(1)
        shape = {"related_pin_transition": [0.0]} if template == "scalar" else shapes.get(template)
        if shape is None or "related_pin_transition" not in shape:
            raise ValueError(f"template {template} has no related_pin_transition")
        related = list(shape).index("related_pin_transition")
        rows = re.findall(r"\"([^\"]*)\"", match.group(2))
        grid = [[float(n) for n in NUMBER.findall(row)] for row in rows]
        for i, row in enumerate(grid):
            for j in range(len(row)):
                at = shape["related_pin_transition"][i if related == 0 else j]
                row[j] = f"{row[j] + bases[edge] + shift(at):.5f}"
        values = ",\\\n ".join('"' + ",".join(row) + '"' for row in grid)
        return match.group(1) + values + match.group(3)
    return TABLES.sub(table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--late", type=float, default=1.05)
    parser.add_argument("--early", type=float, default=0.95)
    parser.add_argument("--tree", type=int, choices=(0, 1), required=True, help="1 once the block has its clock tree")
    parser.add_argument("--insertion", help="lines of a pin and the insertion delay of the register behind it")
    parser.add_argument("--crossings", required=True,
                        help="lines of an input, the clock that it crosses into, the input's edge and the insertion")
    args = parser.parse_args()
    crossings = {}
    for line in open(args.crossings):
        words = line.split()
        if len(words) != 4 or words[2] not in ("rise", "fall"):
            print(f"derate_view: cannot read '{line.rstrip()}' in {args.crossings}")
            return 1
        crossings.setdefault((words[0], words[1]), {})[words[2]] = float(words[3])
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
    shapes = templates(text)
    insertion, earliest = {}, {}
    for start, end in groups:
        group = text[start:end]
        kind = attribute(group, "timing_type")
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            owner = re.findall(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[:start])[-1]
            values = [float(n) for n in NUMBER.findall(" ".join(m.group(2) for m in TABLES.finditer(group)))]
            insertion.setdefault(owner, {})[kind[:3]] = max(values) if kind.startswith("max") else min(values)
            if kind.startswith("min"):
                for match in TABLES.finditer(group):
                    edge = match.group(1).split("(")[0].strip().replace("cell_", "")
                    template = re.search(r"\(\s*(\w+)\s*\)", match.group(1)).group(1)
                    earliest[owner, edge] = (template, [float(n) for n in NUMBER.findall(match.group(2))])
    if not insertion:
        print(f"derate_view: no clock tree paths in {args.view}")
        return 1
    held = lambda factor: factor if args.tree else 1.0

    pieces, done, counts, own, kept = [], 0, {}, 0, []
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
            edited = scaled(group, lambda v, f=factor: f * v)
        elif kind in ("rising_edge", "falling_edge"):
            side = "min" if attribute(group, "sdf_cond") else "max"
            factor = early if side == "min" else late
            tree = insertion[clock]["pin"][side]
            edited = scaled(group, lambda v, f=factor, t=tree: f * (v - t) + held(f) * t)
        elif kind in ("setup_rising", "setup_falling") and (pin, clock) in crossings:
            edge = {"setup_rising": "rise", "setup_falling": "fall"}[kind]
            if (clock, edge) not in earliest:
                print(f"derate_view: no earliest {edge} tree path of {clock} for the crossing from {pin}")
                return 1
            template, values = earliest[clock, edge]
            points = shapes[template]["input_net_transition"] if template != "scalar" else [0.0]
            slope = held(early)
            zero = interpolated(points, values, 0.0)
            shift = lambda at, p=points, v=values, f=slope, z=zero: f * (interpolated(p, v, at) - z)
            try:
                edited = crossing(group, shapes, crossings[pin, clock], shift)
            except ValueError as error:
                print(f"derate_view: crossing from {pin} into {clock}: {error}")
                return 1
            kept.append((pin, clock))
        elif kind in ("min_pulse_width", "minimum_period") or kind.startswith(("setup_", "hold_", "recovery_", "removal_")):
            continue
        else:
            print(f"derate_view: timing_type {kind} is not handled")
            return 1
        pieces += [text[done:start], edited]
        done = end
        counts[kind] = counts.get(kind, 0) + 1
    missing = sorted(set(crossings) - set(kept))
    if missing:
        print("derate_view: no setup arc for the crossings "
              + ", ".join(f"{pin} into {clock}" for pin, clock in missing))
        return 1
    pieces.append(text[done:])
    result = "".join(pieces)
    result = result.replace('comment : "";', f'comment : "derates inside: late {late:g}, early {early:g}";', 1)
    open(args.view, "w").write(result)
    print("derate_view: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f"; {own} arcs by the register behind their pin; insertion "
          + ", ".join(f"{clock} {times['min']:.3f} to {times['max']:.3f} ns" for clock, times in insertion.items())
          + "; crossings kept in the setup arcs: "
          + (", ".join(f"{pin} into {clock} " + " and ".join(f"{time:.3f}" for time in crossings[pin, clock].values())
                       + " ns" for pin, clock in kept) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
