#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def share_of(limits):
    with open(limits, "rb") as file:
        return float(tomllib.load(file)["limits"]["ir_drop_pct"])


def drop_of(report):
    with open(report) as file:
        return float(json.load(file)["figures"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="Static drop of each level of a hierarchy against its share of "
                                     "the drop allowed on a rail, and the shares against that limit.")
    parser.add_argument("--limit", type=float, required=True, help="drop allowed on each rail, in percent")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LIMITS", "REPORT"),
                        help="a level, its limits file with [limits] ir_drop_pct, and its sign-off report.json")
    args = parser.parse_args()

    failures = 0
    shares = 0.0
    drops = 0.0
    for name, limits, report in args.level:
        try:
            share = share_of(limits)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {name:14} no share in {limits}: {error!r}")
            failures += 1
            continue
        shares += share
        try:
            drop = drop_of(report)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {name:14} no figure ir_drop_pct in {report}: {error!r}")
            failures += 1
            continue
        drops += drop
        status = "PASS" if drop <= share else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {name:14} drop {drop:.3f}% against its share of {share:.2f}%")

    # The drops of the levels add on a rail, so the shares may not add up to more than the limit.
    status = "PASS" if shares <= args.limit else "FAIL"
    failures += status == "FAIL"
    print(f"{status} {'shares':14} {shares:.2f}% against {args.limit:.2f}% on each rail")
    print(f"ir split: {len(args.level)} levels, {drops:.3f}% dropped in all, "
          + (f"{failures} failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
