#!/usr/bin/env python3
"""Hold lost at the scan data inputs (in shift), sram input pins or data inputs (in func) between two layouts, at fast."""

import argparse
import os
import shlex
import subprocess
import sys

NEAR = 0.05


def dump(session, layout, parasitics, output, pins):
    environment = dict(os.environ, SLACK_LAYOUT=layout, SLACK_PARASITICS=parasitics, SLACK_OUTPUT=output,
                       SLACK_PINS=pins)
    command = shlex.split(session) + ["scripts/scan_hold_slacks.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        sys.exit(f"{tail}\ncannot time the {pins} pins of {layout}")


def read(path):
    paths = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: cannot read the line")
        end, slack, start, cells = fields
        paths[end] = (float(slack), start, cells)
    if not paths:
        sys.exit(f"{path} holds no pin")
    return paths


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="layout tool command, given the script last")
    parser.add_argument("--early", nargs=2, required=True, metavar=("LAYOUT", "PARASITICS"))
    parser.add_argument("--late", nargs=2, required=True, metavar=("LAYOUT", "PARASITICS"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--pins", choices=("scan", "sram", "data"), default="scan")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    tables = []
    for name, (layout, parasitics) in (("early", args.early), ("late", args.late)):
        output = os.path.join(args.work, f"{args.pins}_{name}.tsv")
        dump(args.session, layout, parasitics, output, args.pins)
        tables.append(read(output))
    early, late = tables

    # a path counts where both layouts time it from the same start through the same cells
    same = [(early[end][0], early[end][0] - late[end][0]) for end in early
            if end in late and early[end][1:] == late[end][1:]]
    if not same:
        sys.exit("no pin keeps its path between the layouts")
    worst = min(slack for slack, _ in same)
    groups = (("all", same),
              (f"within {NEAR:.2f} ns of the worst", [item for item in same if item[0] < worst + NEAR]))
    print(f"{len(early)} {args.pins} pins, {len(same)} on the same path in both layouts; "
          f"worst {worst:.3f} ns on the early layout")
    print(f"{'inputs':<30} {'count':>6} {'median':>8} {'99%':>8} {'99.9%':>8} {'worst':>8}")
    for label, items in groups:
        losses = sorted(loss for _, loss in items)
        print(f"{label:<30} {len(losses):6d} {quantile(losses, 0.5):8.3f} {quantile(losses, 0.99):8.3f} "
              f"{quantile(losses, 0.999):8.3f} {losses[-1]:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
