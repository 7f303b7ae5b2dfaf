#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# each fault forces one read index past its array for 40 cycles of a short run
RANGE_FAULTS = {
    "board_ref_queue.sv": "board_ref row queue read at 3 of 3",
    "segment_queue_group.sv": "segment_queue group entry read at 9 of 9",
    "segment_queue_slot0.sv": "segment_queue slot 0 entry read at 9 of 9",
    "segment_queue_slot1.sv": "segment_queue slot 1 entry read at 9 of 9",
    "segment_queue_slot2.sv": "segment_queue slot 2 entry read at 9 of 9",
    "segment_queue_slot3.sv": "segment_queue slot 3 entry read at 9 of 9",
    "record_stream_engine.sv": "record_stream engine read at 3 of 3",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list last")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for file lists and logs")
    parser.add_argument("--fault-test", default="+test=random", help="the short run that carries each fault")
    parser.add_argument("--checks", default="tb/skate_spa_checks.sv", help="the checkers bound to the rtl")
    parser.add_argument("--faults", default="tests/cases/range_checks", help="folder of the forced faults")
    parser.add_argument("--expected", help="json table of each fault file and the message it must raise")
    args = parser.parse_args()
    faults = ROOT / args.faults
    expected = json.loads((ROOT / args.expected).read_text()) if args.expected else RANGE_FAULTS

    design = json.loads((ROOT / "design.json").read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    def simulate(name, plusargs, extra):
        lines = shlex.split(plusargs) + [f"-v {model}" for model in args.models]
        lines += [f"+incdir+{ROOT / folder}" for folder in design["bench"]["inc"]]
        lines += [str(ROOT / path) for path in design["files"] + design["bench"]["files"]]
        lines += [str(ROOT / args.checks)] + extra
        file_list = work / f"{name}.f"
        file_list.write_text("\n".join(lines) + "\n")
        run = subprocess.run(shlex.split(args.simulate) + [str(file_list)], cwd=ROOT, capture_output=True, text=True)
        log = run.stdout + run.stderr
        (work / f"{name}.log").write_text(log)
        return run.returncode, log

    # every bench run with the checkers bound must pass
    passed = 0
    failed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split()[0].split("=")[-1]
        code, log = simulate(name, plusargs, [])
        errors = [line for line in log.splitlines() if "ERROR" in line or "BENCH FAIL" in line]
        if code == 0 and "BENCH PASS" in log and not errors:
            print(f"{name}: passed")
            passed += 1
        else:
            print(f"{name}: exit {code}: {errors[0] if errors else 'no BENCH PASS'}")
            failed += 1

    # and each forced index must make its assertion fail
    for source, message in expected.items():
        name = "fault_" + Path(source).stem
        code, log = simulate(name, args.fault_test, [str(faults / source)])
        if code != 0 and message in log:
            print(f"{source}: failed as expected: {message}")
            passed += 1
        else:
            print(f"{source}: exit {code}, '{message}' {'seen' if message in log else 'not seen'}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
