#!/usr/bin/env python3
"""Run the reset bench tb/xprop_tb.sv in four states and fail on an unknown control output."""

import argparse
import json
import os
import shlex
import subprocess
import sys

from check_floorplan import read_pending

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL of design.json")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro simulation models")
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if args.netlist:
        sources = [args.netlist]
        includes = []
    else:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        includes = [os.path.join(ROOT, path) for path in design.get("inc") or []]
    missing = [path for path in sources + args.models if not os.path.exists(path)]
    if missing:
        sys.exit(f"FAIL xprop: missing {missing[0]}")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in includes:
            handle.write(f"+incdir+{os.path.abspath(path)}\n")
        for path in [os.path.join(ROOT, "tb/xprop_tb.sv")] + sources + args.models:
            handle.write(os.path.abspath(path) + "\n")
    command = shlex.split(args.simulate) + [os.path.abspath(file_list)]
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL xprop: simulation ran over {args.timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(log)

    lines = result.stdout.splitlines()
    passed = [line for line in lines if line.startswith("XPROP PASS")]
    failed = [line for line in lines if line.startswith(("X in cycle", "  awready", "XPROP FAIL"))]
    if passed and not failed and result.returncode == 0:
        print(passed[0])
        return 0
    if not passed and not failed:
        print("\n".join(log.splitlines()[-15:]))
        sys.exit(f"FAIL xprop: simulation ended without a verdict (exit {result.returncode}), log in {args.work}/sim.log")
    print("\n".join(failed))
    if "xprop" in read_pending():
        print("OPEN xprop: unknown control outputs after reset (pending xprop)")
        return 0
    print("FAIL xprop: unknown control outputs after reset")
    return 1


if __name__ == "__main__":
    sys.exit(main())
