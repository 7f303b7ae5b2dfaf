#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance, ground and coupling, scaled by one factor.

Sign-off times the slow corner with the extraction's capacitance times 1.12 and the fast corner with
0.88, so the flow's own timing of a routed layout reads the same scaled copies.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        sys.exit(f"factor {args.factor} is out of range")

    nets = 0
    values = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{args.source}:{number}: cannot read '{line.strip()}'")
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*"):
                keyword = line.split()[0]
                section = keyword if keyword in ("*CAP", "*RES", "*CONN") else None
            elif section == "*CAP" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{args.source}:{number}: cannot read '{line.strip()}'")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            target.write(line)
    if nets == 0 or values == 0:
        sys.exit(f"{args.source}: no net with capacitance")
    print(f"{args.target}: {nets} nets, {values} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
