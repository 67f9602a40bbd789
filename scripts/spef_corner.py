#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF file with every capacitance, to ground and "
                                     "between nets, multiplied by a factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    section = ""
    nets = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if line.startswith("*D_NET"):
                if len(words) != 3:
                    print(f"spef corner: cannot read '{line.rstrip()}'")
                    return 1
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:.6g}\n"
                nets += 1
            elif line.startswith("*"):
                section = words[0] if words else ""
            elif section == "*CAP" and words:
                line = " ".join(words[:-1] + [f"{float(words[-1]) * args.factor:.6g}"]) + "\n"
            target.write(line)
    if nets == 0:
        print(f"spef corner: no nets in {args.source}")
        return 1
    print(f"spef corner: {nets} nets of {args.source} with capacitance times {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
