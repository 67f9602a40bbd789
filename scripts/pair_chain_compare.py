#!/usr/bin/env python3
"""Compares the slack of the report chain's paths between the two instances of graupel_pair, timed with
graupel_pte's views against flat timing, and fails where they differ by more than the bound. A crossing from
a reset or test port into clk_reg (named PIN:CLOCK, setup alone) fails only where the views are looser than
flat timing by more than the bound."""

import argparse
import sys


def read(path):
    """{(path, corner): (setup, hold)} from a report of scripts/pair_chain_timing.tcl, hold None on a crossing."""
    found = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            try:
                if len(words) != 4:
                    raise ValueError
                crossing = ":" in words[0]
                hold = None if crossing and words[3] == "-" else float(words[3])
                found[words[0], words[1]] = (float(words[2]), hold)
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'") from None
    if not found:
        raise ValueError(f"{path}: no paths")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", required=True, help="report with the views")
    parser.add_argument("--flat", action="append", required=True, help="flat report of the same corner")
    parser.add_argument("--bound", type=float, default=0.100, help="largest difference in ns")
    parser.add_argument("--table", help="file for the table of all paths")
    args = parser.parse_args()
    try:
        model, flat = {}, {}
        for path in args.model:
            model.update(read(path))
        for path in args.flat:
            flat.update(read(path))
    except (OSError, ValueError) as error:
        print(f"chain compare: {error}")
        return 1

    failures = [f"{pin} at {corner} has no flat path" for pin, corner in sorted(model.keys() - flat.keys())]
    failures += [f"{pin} at {corner} has no path with the views" for pin, corner in sorted(flat.keys() - model.keys())]
    rows, worst, looser = [], {}, {}
    for key in sorted(model.keys() & flat.keys()):
        pin, corner = key
        crossing = ":" in pin
        for check, views, alone in zip(("setup", "hold"), model[key], flat[key]):
            if crossing and check == "hold":
                continue
            difference = views - alone
            rows.append(f"{pin:24} {corner:5} {check:5} {views:8.3f} {alone:8.3f} {difference:+8.3f}")
            if crossing:
                looser[corner] = max(looser.get(corner, difference), difference)
                if difference > args.bound:
                    failures.append(f"{pin} {check} at {corner}: {views:.3f} ns with the views, {alone:.3f} ns flat, "
                                    f"the views looser by {difference:.3f} ns")
                continue
            if abs(difference) > abs(worst.get((corner, check), 0.0)):
                worst[corner, check] = difference
            if abs(difference) > args.bound:
                failures.append(f"{pin} {check} at {corner}: {views:.3f} ns with the views, {alone:.3f} ns flat")
    header = f"{'path into':24} {'corner':5} {'check':5} {'views':>8} {'flat':>8} {'differ':>8}"
    if args.table:
        with open(args.table, "w") as table:
            table.write("\n".join([header] + rows) + "\n")
    for (corner, check), difference in sorted(worst.items()):
        print(f"chain compare: {check} at {corner}, largest difference {difference:+.3f} ns over "
              f"{sum(1 for key in model.keys() & flat.keys() if key[1] == corner and ':' not in key[0])} paths")
    for corner, difference in sorted(looser.items()):
        print(f"chain compare: crossings into clk_reg at {corner}, views at most {difference:+.3f} ns against flat over "
              f"{sum(1 for key in model.keys() & flat.keys() if key[1] == corner and ':' in key[0])} paths")
    for failure in failures[:20]:
        print(f"FAILED: {failure}")
    if failures:
        print(f"chain compare: {len(failures)} paths differ by more than {args.bound * 1000:.0f} ps or are missing")
        return 1
    print(f"chain compare: passed, every chain path within {args.bound * 1000:.0f} ps and no crossing looser than "
          f"flat timing by more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
