#!/usr/bin/env python3
"""IR drop, electromigration, power and clock-gating reports of the peak workload, with a short excerpt
of each and of the timing reports, from the outputs of the workload's power and drop session."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

SCALE = 1.25
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class CannotRun(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def worst_drop(path, net, supply):
    """Largest drop of one rail's cell and macro pins: (volts, instance, layer, x, y)."""
    worst = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                place = (row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read the row")
            if worst is None or drop > worst[0]:
                worst = (drop,) + place
    if worst is None:
        raise CannotRun(f"{path} holds no pin")
    return worst


def ir_report(directory, supply, limit_pct):
    lines = [f"static drop at the peak workload's power, slow corner, supply {supply} V, fed at the ten taps",
             f"limit {limit_pct}% at that power ({limit_pct * SCALE:.1f}% at {SCALE} times)", "",
             f"{'rail':5s} {'worst drop':>12s} {'at ' + str(SCALE) + ' times':>16s}  place"]
    for net in ("VDD", "VSS"):
        drop, instance, layer, x, y = worst_drop(os.path.join(directory, f"{net}.voltage.csv"), net, supply)
        percent = 100 * drop / supply
        lines.append(f"{net:5s} {drop * 1e3:6.2f} mV {percent:4.2f}% {drop * SCALE * 1e3:7.2f} mV "
                     f"{percent * SCALE:4.2f}%  {instance} on {layer} at ({x:.2f}, {y:.2f})"
                     + ("" if percent <= limit_pct else "  OVER"))
    return lines


def em_report(directory, def_file, tech_lef):
    command = [sys.executable, os.path.join(SCRIPTS, "supply_em.py"), "--tech-lef", tech_lef, "--def", def_file,
               os.path.join(directory, "VDD.current.csv"), os.path.join(directory, "VSS.current.csv")]
    result = subprocess.run(command, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip().splitlines()
    stopped = [line for line in output if line.startswith("FAIL") and "carries" not in line]
    if stopped or not any(line.startswith("supply electromigration") for line in output):
        raise CannotRun("the electromigration check did not run: " + (stopped or output or ["no output"])[-1])
    return [f"supply current density at {SCALE} times the peak workload's current against 60% of the "
            "technology LEF's DC limit, per grid layer and via layer", ""] + output


def saif_nets(path):
    """Duration and {net: (high time, toggles)} of a SAIF file."""
    duration = None
    nets = {}
    pattern = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            match = pattern.match(line)
            if match:
                nets[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not duration or not nets:
        raise CannotRun(f"{path} has no duration or no net")
    return duration, nets


def power_report(directory, activity):
    text = read(os.path.join(directory, "power.txt"))
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            raise CannotRun(f"power.txt has no {name} row")
        groups[name] = float(match.group(1)) * 1e3
    match = re.search(r"flip-flops (\d+), behind (\d+) clock gates (\d+)", text)
    if not match:
        raise CannotRun("power.txt has no flip-flop count")
    flops, gate_count, behind = (int(value) for value in match.groups())

    duration, nets = saif_nets(activity)
    cycles = None
    gates = []
    with open(os.path.join(directory, "clock_gates.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            enable = row["enable_net"].replace("\\", "")
            if enable not in nets:
                raise CannotRun(f"the enable {enable} of {row['gate']} is not in {activity}")
            high, toggles = nets[enable]
            gates.append((row["gate"].replace("\\", ""), int(row["flip_flops"]), high / duration, toggles))
    clock = nets.get("clk")
    if clock:
        cycles = clock[1] / 2
    lines = ["power at the slow corner with the activity of the bench's peak workload on the final netlist", "",
             f"{'group':14s} {'mW':>8s}"]
    for name in ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total"):
        lines.append(f"{name.lower():14s} {groups[name]:8.3f}")
    weighted = sum(count * enabled for _, count, enabled, _ in gates) / max(1, behind)
    lines += ["", f"{behind} of {flops} flip-flops ({100 * behind / flops:.1f}%) are behind {gate_count} clock gates; "
              f"weighted by their flip-flops, the enables are high {100 * weighted:.1f}% of the workload", "",
              f"{'gate':60s} {'flops':>6s} {'enabled':>8s} {'toggles':>8s}"]
    for name, count, enabled, toggles in sorted(gates, key=lambda gate: -gate[1]):
        lines.append(f"{name:60s} {count:6d} {100 * enabled:7.1f}% {toggles:8d}")
    if cycles:
        lines.append(f"\nworkload: {cycles:.0f} cycles of clk, {duration} ticks of the activity file")
    return lines


def timing_summary(directory):
    lines = [f"{'report':28s} {'worst':>8s} {'worst at a port':>16s}  worst endpoint"]
    for name in sorted(os.listdir(directory)):
        if not (name.startswith("timing_") and name.endswith(".rpt")):
            continue
        text = read(os.path.join(directory, name))
        parts = text.split("worst paths through the ports")
        if len(parts) != 2:
            raise CannotRun(f"{name} has no section of port paths")
        slacks = [re.findall(r"^\s*(-?\d+\.\d+)\s+slack", part, re.M) for part in parts]
        ends = re.findall(r"^Endpoint: (\S+)", parts[0], re.M)
        if not slacks[0] or not slacks[1] or not ends:
            raise CannotRun(f"{name} holds no path")
        lines.append(f"{name[:-4]:28s} {float(slacks[0][0]):8.3f} {float(slacks[1][0]):16.3f}  {ends[0]}")
    if len(lines) == 1:
        raise CannotRun(f"no timing report in {directory}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the hand-off reports")
    parser.add_argument("--activity", required=True, help="SAIF of the workload on the final netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        corner = limits["power"]["corner"]
        volts = re.search(r"_(\d+)p(\d+)V_", corner)
        supply = float(f"{volts.group(1)}.{volts.group(2)}")
        limit_pct = limits["limits"]["ir_drop_pct"]
        reports = {
            "ir": ir_report(args.reports, supply, limit_pct),
            "em": em_report(args.reports, args.def_file, args.tech_lef),
            "power": power_report(args.reports, args.activity),
            "timing": timing_summary(args.reports),
        }
    except (CannotRun, OSError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL reports: {error}")
        return 1

    excerpts = os.path.join(args.reports, "excerpts")
    os.makedirs(excerpts, exist_ok=True)
    for name, lines in reports.items():
        with open(os.path.join(args.reports, f"{name}.txt" if name != "power" else "power_groups.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        short = lines
        if name == "power":
            table = next(index for index, line in enumerate(lines) if line.startswith("gate "))
            short = lines[:table + 9]
        with open(os.path.join(excerpts, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(short[:40]) + "\n")
        print("\n".join(short[:40]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
