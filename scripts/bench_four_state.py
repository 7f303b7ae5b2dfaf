#!/usr/bin/env python3
"""Runs every bench case of design.json in a four-state simulation of the RTL, from an unknown start.

Sign-off runs the bench two-state. Here every register starts unknown, so a case also fails where an
output is unknown when the bench reads it, for example in reset. Each case runs in its own simulator
process, several side by side; a case passes only when the simulator exits 0 and the bench prints
BENCH PASS. Any other ending, a time-out included, is a failure.
"""
import argparse
import concurrent.futures
import json
import pathlib
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list last")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, read as libraries")
    parser.add_argument("--work", required=True, help="folder for the file list and the logs")
    parser.add_argument("--cases", nargs="*", help="plusargs of the cases to run, one string a case; default: design.json's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a case may take")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design.get("bench")
    if not bench or not bench.get("files"):
        sys.exit(f"FAIL {args.design} has no bench")
    cases = args.cases if args.cases else bench.get("plusargs", [])
    if not cases:
        sys.exit(f"FAIL {args.design} lists no bench case")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{path}" for path in design.get("inc", []) + bench.get("inc", [])]
    lines += design["files"] + bench["files"]
    lines += [f"-v {path}" for path in args.models]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    def run(plusargs):
        words = plusargs.split()
        name = words[0].split("=", 1)[-1] if words else "case"
        log = work / f"{name}.log"
        command = shlex.split(args.simulate) + [str(file_list)] + words
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=args.timeout)
            output, code = done.stdout, done.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            output += f"\ntimed out after {args.timeout} s\n"
            code = None
        log.write_text(output)
        verdict = [line for line in output.splitlines() if line.startswith("BENCH ")]
        if code == 0 and verdict and verdict[-1].startswith("BENCH PASS"):
            return name, True, "BENCH PASS"
        reason = verdict[-1] if verdict else ("time-out" if code is None else f"exit {code}, no BENCH line")
        if code not in (0, None) and verdict and verdict[-1].startswith("BENCH PASS"):
            reason = f"exit {code} after BENCH PASS"
        return name, False, reason

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, passed, reason in pool.map(run, cases):
            print(f"{'PASS' if passed else 'FAIL'} {name}: {reason}")
            failures += not passed
    print(f"four-state bench: {len(cases) - failures} of {len(cases)} cases pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
