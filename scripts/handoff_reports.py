#!/usr/bin/env python3
"""IR drop, electromigration, power and clock-gating reports of the peak workload, with a short excerpt
of each and of the timing reports, from the outputs of the workload's power and drop sessions."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

SCALE = 1.25
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class CannotRun(Exception):
    pass


def read_path(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing {path}")
    return path


def read(path):
    with open(read_path(path)) as handle:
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
    lines = [f"static drop at the power of the workload field's lines, slow corner, supply {supply} V, "
             "fed at the ten taps",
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
    return [f"supply current density at {SCALE} times the current of the workload field's lines against 60% "
            "of the technology LEF's DC limit, per grid layer and via layer", ""] + output


UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def bench_figures(path):
    """The FIGURE lines of a bench log."""
    text = read(path)
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)", text, re.M)}


def signoff_figures(path):
    with open(read_path(path), "rb") as handle:
        figures = json.load(handle).get("figures", {})
    return {name[len("bench_"):]: value for name, value in figures.items() if name.startswith("bench_")}


def field_windows(figures, source):
    """Start and end in ns of the lines and of the readout of the bench's first workload field."""
    points = ("field_start_ns", "field_lines_end_ns", "field_end_ns")
    for name in points:
        if name not in figures:
            raise CannotRun(f"{source} has no figure {name}")
    start, lines_end, field_end = (figures[name] for name in points)
    windows = {"lines": (start, lines_end), "readout": (lines_end, field_end)}
    for name, (begin, end) in windows.items():
        if end <= begin:
            raise CannotRun(f"the {name} window of {source} is empty or reversed: from {begin:.0f} to {end:.0f} ns")
    return windows


class Window:
    """One activity window of the workload: its SAIF file, its start and end in ns and what the file holds."""

    def __init__(self, name, path, start_ns, end_ns):
        self.name = name
        self.path = path
        self.start_ns = start_ns
        self.end_ns = end_ns
        self.length_ns = end_ns - start_ns
        self.duration = None
        self.tick_ns = None
        self.nets = {}
        pattern = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)")
        with open(read_path(path)) as handle:
            for line in handle:
                if line.startswith("(DURATION"):
                    self.duration = int(line.split()[1].rstrip(")"))
                elif line.startswith("(TIMESCALE"):
                    scale = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
                    if not scale or scale.group(2) not in UNITS:
                        raise CannotRun(f"{path}: cannot read {line.strip()}")
                    self.tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
                match = pattern.match(line)
                if match:
                    self.nets[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
        if self.duration is None or self.tick_ns is None or not self.nets:
            raise CannotRun(f"{path} has no duration, no timescale or no net")
        if self.duration <= 0:
            raise CannotRun(f"the {name} window is empty: {path} lasts {self.duration} ticks")
        if "clk" not in self.nets:
            raise CannotRun(f"{path} has no clk, so the {name} window has no cycle count")
        self.cycles = self.nets["clk"][1] // 2
        if self.cycles == 0:
            raise CannotRun(f"the {name} window is empty: clk does not toggle in {path}")
        self.activity_ns = self.duration * self.tick_ns


def core_period(path):
    """The period of clk in ns, as the design description gives it to the bench."""
    try:
        with open(read_path(path)) as handle:
            clocks = json.load(handle)["clocks"]
        return float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise CannotRun(f"cannot read the period of clk from {path}: {error}")


def window_report(netlist_windows, signoff_windows, activities, period_ns):
    """The windows of the netlist's run must last as long as sign-off's, to a clock period, and each activity
    file as long as its window, to 1%."""
    lines = ["activity windows of the first workload field, simulated on the final netlist", "",
             f"{'window':8s} {'from ns':>10s} {'to ns':>10s} {'length ns':>10s} {'cycles':>7s} "
             f"{'activity ns':>12s} {'sign-off ns':>12s}"]
    for name, (start, end) in netlist_windows.items():
        signoff_length = signoff_windows[name][1] - signoff_windows[name][0]
        if abs((end - start) - signoff_length) > period_ns:
            raise CannotRun(f"the {name} window on the final netlist lasts {end - start:.0f} ns, and "
                            f"{signoff_length:.0f} ns in the sign-off bench")
        window = activities[name]
        if abs(window.activity_ns - (end - start)) > 0.01 * (end - start):
            raise CannotRun(f"the {name} activity lasts {window.activity_ns:.0f} ns, not the window's "
                            f"{end - start:.0f} ns")
        lines.append(f"{name:8s} {start:10.0f} {end:10.0f} {end - start:10.0f} {window.cycles:7d} "
                     f"{window.activity_ns:12.0f} {signoff_length:12.0f}")
    lines += ["", "The lines' window runs from the field's first accepted height to its last, and the readout's "
              "from the last height to the field's last record. The cycles and the activity's length are those "
              "of the activity file, and the sign-off length is that of the same window in the sign-off bench. "
              f"The clock period is {period_ns} ns, from the design description; an activity file may run a few "
              "cycles past its window, and is held to its length within 1%."]
    return lines


GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")


def power_groups(directory, window):
    name = f"power_{window.name}.txt"
    text = read(os.path.join(directory, name))
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            raise CannotRun(f"{name} has no {group} row")
        groups[group] = float(match.group(1)) * 1e3
    return text, groups


def gate_activity(directory, windows):
    """Each clock gate with its flip-flops, and its enable's high time and toggles in every window."""
    gates = []
    with open(os.path.join(directory, "clock_gates.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            enable = row["enable_net"].replace("\\", "")
            seen = []
            for window in windows:
                if enable not in window.nets:
                    raise CannotRun(f"the enable {enable} of {row['gate']} is not in {window.path}")
                high, toggles = window.nets[enable]
                seen.append((high / window.duration, toggles))
            gates.append((row["gate"].replace("\\", ""), int(row["flip_flops"]), seen))
    return gates


def power_report(directory, lines_window, readout_window):
    windows = (lines_window, readout_window)
    text, lines_groups = power_groups(directory, lines_window)
    readout_groups = power_groups(directory, readout_window)[1]
    match = re.search(r"flip-flops (\d+), behind (\d+) clock gates (\d+)", text)
    if not match:
        raise CannotRun(f"power_{lines_window.name}.txt has no flip-flop count")
    flops, gate_count, behind = (int(value) for value in match.groups())
    gates = gate_activity(directory, windows)

    lines = ["power at the slow corner with the activity of the bench's peak workload on the final netlist, "
             "for the lines and the readout of its first field", "",
             "The lines' figures are the ones judged, as in the sign-off power check, and the drop and current "
             "density reports are taken at the lines' power. The readout's power is given for comparison.", "",
             f"{'group':14s} {'lines mW':>9s} {'readout mW':>11s}"]
    for group in GROUPS:
        lines.append(f"{group.lower():14s} {lines_groups[group]:9.3f} {readout_groups[group]:11.3f}")
    lines.append("")
    for window in windows:
        lines.append(f"{window.name} window: {window.start_ns:.0f} to {window.end_ns:.0f} ns, "
                     f"{window.length_ns:.0f} ns and {window.cycles} cycles of clk")
    weighted = [sum(count * seen[index][0] for _, count, seen in gates) / max(1, behind) for index in range(2)]
    lines += ["", f"{behind} of {flops} flip-flops ({100 * behind / flops:.1f}%) are behind {gate_count} clock gates. "
              f"Weighted by their flip-flops, the enables are high {100 * weighted[0]:.1f}% of the lines' window "
              f"and {100 * weighted[1]:.1f}% of the readout's.", "",
              f"{'gate':60s} {'flops':>6s} {'lines':>8s} {'toggles':>8s} {'readout':>8s} {'toggles':>8s}"]
    for name, count, seen in sorted(gates, key=lambda gate: -gate[1]):
        lines.append(f"{name:60s} {count:6d} {100 * seen[0][0]:7.1f}% {seen[0][1]:8d} "
                     f"{100 * seen[1][0]:7.1f}% {seen[1][1]:8d}")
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
    parser.add_argument("--figures", required=True, help="log of the workload on the final netlist")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off bench")
    parser.add_argument("--lines-activity", required=True, help="SAIF of the workload field's lines")
    parser.add_argument("--readout-activity", required=True, help="SAIF of the workload field's readout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="design.json", help="the design description, which gives the clock periods")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        corner = limits["power"]["corner"]
        volts = re.search(r"_(\d+)p(\d+)V_", corner)
        supply = float(f"{volts.group(1)}.{volts.group(2)}")
        limit_pct = limits["limits"]["ir_drop_pct"]
        period_ns = core_period(args.design)
        netlist_windows = field_windows(bench_figures(args.figures), args.figures)
        signoff_windows = field_windows(signoff_figures(args.signoff_report), args.signoff_report)
        lines_window = Window("lines", args.lines_activity, *netlist_windows["lines"])
        readout_window = Window("readout", args.readout_activity, *netlist_windows["readout"])
        activities = {"lines": lines_window, "readout": readout_window}
        reports = {
            "windows": window_report(netlist_windows, signoff_windows, activities, period_ns),
            "ir": ir_report(args.reports, supply, limit_pct),
            "em": em_report(args.reports, args.def_file, args.tech_lef),
            "power": power_report(args.reports, lines_window, readout_window),
            "timing": timing_summary(args.reports),
        }
    except (CannotRun, OSError, KeyError, AttributeError, StopIteration, ValueError, tomllib.TOMLDecodeError) as error:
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
