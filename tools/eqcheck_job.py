#!/usr/bin/env python3
"""Prepare an eqcheck run of a netlist against the RTL reference.

eqcheck refuses paths through symbolic links and inputs in its own working
folder, so everything is copied into a real folder with the inputs one level
below it.
"""
import argparse
import os
import re
import shutil
import sys


def remove_ports(text, ports):
    """Take ports off the top: each leaves the port list and stays as an inner wire."""
    for port in ports:
        name = re.escape(port)
        header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
        names = [item.strip() for item in header.group(1).split(",")]
        kept = ",\n    ".join(item for item in names if item != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + name + r"\s*;", r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--findings", default="")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)

    reference = os.path.join(work, "in", "reference.v")
    shutil.copyfile(args.reference, reference)
    shutil.copyfile(args.reference + ".boxes", reference + ".boxes")

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.remove_port)
    netlist = os.path.join(work, "in", "netlist.v")
    with open(netlist, "w") as target:
        target.write(text)

    hints = []
    if args.hints:
        hints_copy = os.path.join(work, "in", "hints")
        shutil.rmtree(hints_copy, ignore_errors=True)
        shutil.copytree(os.path.realpath(args.hints), hints_copy)
        hints.append("in/hints")

    def quoted(items):
        return "[" + ", ".join("'" + item + "'" for item in items) + "]"

    constants = dict(item.split("=") for item in args.constant)
    resets = dict(item.split("=") for item in args.reset)

    # an x, undriven net or full or parallel case in the reference may then take any value
    unknowns = False
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip()}
        unknowns = bool(kinds & {"x", "undriven", "full_case", "parallel_case"})
    lines = [
        "input_paths:",
        "  - " + quoted(["in/reference.v", "in/reference.v.boxes"]),
        "  - " + quoted(["in/netlist.v", "in/reference.v.boxes"]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: " + quoted([os.path.realpath(lib) for lib in args.lib]),
        "mode: replace",
        "golden_x: " + ("dont_care" if unknowns else "free"),
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: " + args.threads,
        "budget_wall_s: " + args.wall,
    ]
    # several clocks: glitches and crossings are left to the crossing check of sign-off
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if resets:
        lines.append("reset: {" + ", ".join("%s: %s" % item for item in resets.items()) + "}")
        lines.append("reset_cycles: " + args.reset_cycles)
    if constants:
        lines.append("constants: {" + ", ".join("%s: %s" % item for item in constants.items()) + "}")
    if hints:
        lines.append("hints: " + quoted(hints))
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
