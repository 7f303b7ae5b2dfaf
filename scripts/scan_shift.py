#!/usr/bin/env python3
"""Load, capture and unload every scan chain of a skate_spa netlist in simulation."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from check_floorplan import read_pending

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
TAIL = 64
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
INSTANCE = re.compile(rf"^\s*(\w+)\s+({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*$", re.S)


def plain(name):
    return re.sub(r"\s+", "", name.lstrip("\\"))


def read_netlist(path):
    instances = {}
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return instances, drivers


def trace_chain(index, instances, drivers, scan_masters):
    """Walk back from scan_out[index] to scan_in[index]; returns flops from scan_in on, with inversions."""
    flops = []
    inverted = []
    net = f"scan_out[{index}]"
    inversions = 0
    visited = set()
    while net != f"scan_in[{index}]":
        if net in visited:
            raise ValueError(f"chain {index} loops at net {net}")
        visited.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"chain {index} has no driver on net {net}")
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        if master in scan_masters and pin == "Q":
            flops.append(name)
            inverted.append(inversions)
            inversions = 0
            net = pins["SCD"]
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {index} passes {master} {name}/{pin} on net {net}")
    if not flops:
        raise ValueError(f"chain {index} holds no flop")

    # inversions from scan_in to each flop, and from the last flop to scan_out
    flops.reverse()
    downstream = list(reversed(inverted))
    parity = []
    total = inversions
    for position in range(len(flops)):
        if position:
            total += downstream[position - 1]
        parity.append(total % 2)
    return flops, parity, downstream[-1] % 2


def read_report(path):
    lengths = {}
    if os.path.exists(path):
        for line in open(path):
            match = re.match(r"chain (\d+) \S+ (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_bench(folder, chains, shifts, seed):
    flops = [name for chain in chains for name in chain[0]]
    with open(os.path.join(folder, "scan_flops.svh"), "w") as handle:
        handle.write("// written by scripts/scan_shift.py\n")
        handle.write(f"localparam int SHIFTS = {shifts};\nlocalparam int TAIL = {TAIL};\n")
        handle.write(f"wire [{len(flops) - 1}:0] flop_q;\nwire [{len(flops) - 1}:0] flop_d;\n")
        handle.write(f"wire [{len(flops) - 1}:0] flop_clk;\n")
        for index, name in enumerate(flops):
            for vector, pin in (("flop_q", "Q"), ("flop_d", "D"), ("flop_clk", "CLK")):
                handle.write(f"assign {vector}[{index}] = dut.\\{name} .{pin};\n")

    generator = random.Random(seed)
    load = [[generator.randint(0, 1) for _ in range(shifts)] for _ in range(CHAINS)]
    unload = [[generator.randint(0, 1) for _ in range(shifts + TAIL)] for _ in range(CHAINS)]
    for file_name, bits in (("load.mem", load), ("unload.mem", unload)):
        with open(os.path.join(folder, file_name), "w") as handle:
            for cycle in range(len(bits[0])):
                handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return flops, load, unload


def read_vector(line, width):
    bits = line.split()[1][::-1]
    if len(bits) != width:
        raise ValueError(f"expected {width} bits, read {len(bits)}")
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--simulate", required=True, help="simulator command, given the file list last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", default="", help="chain report of the layout, compared when present")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    failures = []
    opened = []
    pending = read_pending()

    def fail(message):
        if "scan_shift" in pending:
            print(f"OPEN scan_shift: {message} (pending scan_shift)")
            opened.append(message)
        else:
            print(f"FAIL scan_shift: {message}")
            failures.append(message)

    if not os.path.exists(args.netlist):
        sys.exit(f"FAIL scan_shift: missing netlist {args.netlist}")
    instances, drivers = read_netlist(args.netlist)
    scan_masters = {master for master, _ in instances.values() if master.startswith("sg13g2_sdf")}
    all_flops = {name for name, (master, _) in instances.items() if master in scan_masters}
    plain_flops = [name for name, (master, _) in instances.items() if master.startswith("sg13g2_df")]
    if not all_flops:
        sys.exit(f"FAIL scan_shift: no scan flops in {args.netlist}")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")

    chains = []
    for index in range(CHAINS):
        try:
            chains.append(trace_chain(index, instances, drivers, scan_masters))
        except (KeyError, ValueError) as error:
            sys.exit(f"FAIL scan_shift: {error}")
    on_chains = [name for chain in chains for name in chain[0]]
    if len(set(on_chains)) != len(on_chains):
        fail("a flop lies on two chains")
    missing = all_flops - set(on_chains)
    if missing:
        fail(f"{len(missing)} scan flops lie on no chain, such as {sorted(missing)[0]}")
    reported = read_report(args.report) if args.report else {}
    for index, (flops, _, _) in enumerate(chains):
        if reported and reported.get(index) != len(flops):
            fail(f"chain {index} has {len(flops)} flops in the netlist and {reported.get(index)} in {args.report}")

    # bench, patterns and run
    os.makedirs(args.work, exist_ok=True)
    shifts = max(len(chain[0]) for chain in chains)
    flops, load, unload = write_bench(args.work, chains, shifts, args.seed)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for path in [os.path.join(ROOT, "tb/scan_shift_tb.sv"), args.netlist] + args.models:
            handle.write(os.path.abspath(path) + "\n")
    command = shlex.split(args.simulate) + [os.path.abspath(file_list)]
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL scan_shift: simulation ran over {args.timeout} s")
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SCAN DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        sys.exit(f"{tail}\nFAIL scan_shift: simulation failed (exit {result.returncode}), log in {args.work}/sim.log")

    vectors = {}
    outputs = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("LOADED", "DATA", "CLOCKED", "CAPTURED"):
            vectors[words[0]] = read_vector(line, len(flops))
        elif words and words[0] == "OUT":
            outputs.append(words[1][::-1])

    # compare chain by chain
    offset = 0
    for index, (chain_flops, parity, out_inversion) in enumerate(chains):
        length = len(chain_flops)
        errors = {"load": 0, "capture": 0, "unload": 0, "unknown": 0}
        for position in range(length):
            flop = offset + position
            expected = str(load[index][shifts - 1 - position] ^ parity[position])
            if vectors["LOADED"][flop] != expected:
                errors["load"] += 1
            data, clocked = vectors["DATA"][flop], vectors["CLOCKED"][flop]
            if data not in "01" or clocked not in "01":
                errors["unknown"] += 1
            captured = data if clocked == "1" else vectors["LOADED"][flop]
            if vectors["CAPTURED"][flop] != captured:
                errors["capture"] += 1
            cycle = length - 1 - position
            seen = outputs[cycle][index]
            if captured in "01" and seen != str(int(captured) ^ parity[-1] ^ parity[position] ^ out_inversion):
                errors["unload"] += 1
        offset += length

        # the second pattern returns exactly one chain length later
        stream = "".join(line[index] for line in outputs)
        returned = "".join(str(bit ^ parity[-1] ^ out_inversion) for bit in unload[index])
        measured = next((start for start in range(len(stream) - TAIL + 1)
                         if stream[start:] == returned[:len(stream) - start]), None)
        summary = ", ".join(f"{count} {kind}" for kind, count in errors.items() if count)
        print(f"chain {index}: {length} flops, measured length {measured}, "
              f"{summary or 'load, capture and unload match'}")
        if measured is None:
            fail(f"chain {index} never returns its second pattern")
        elif measured != length:
            fail(f"chain {index} returns its pattern after {measured} shifts, not {length}")
        if summary:
            fail(f"chain {index} mismatches: {summary}")

    if failures:
        print(f"scan shift: {len(failures)} failures")
        return 1
    if opened:
        print(f"scan shift: {len(opened)} misses open, listed in signoff/pending")
        return 0
    print(f"scan shift passed: {CHAINS} chains, {len(flops)} flops, {shifts + 1 + shifts + TAIL} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
