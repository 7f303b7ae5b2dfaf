#!/usr/bin/env python3
"""Power of the workload field's lines and readout by unit and by clock gate, from a dump of every
instance's power and pins in each window."""

import argparse
import collections
import math
import re
import sys
import tomllib

from handoff_reports import CannotRun, Window, bench_figures, core_period, field_windows, read, read_path

UNITS = ("u_board_ref", "u_encoder", "u_queue", "u_labeler", "u_blob", "u_bank_even", "u_bank_odd", "u_records",
         "u_table", "u_axi")
ROWS = UNITS + ("spares", "top")
GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
GATE = "sg13g2_slgcp_1"
TOLERANCE_MW = 0.001
# report_power prints each group and the total to five significant digits, so each group may round by up to
# 0.0005 mW at the design's size; the four groups and the total together stay within 0.004 mW
TOTAL_TOLERANCE_MW = 0.004

RULES = """\
Registers, memories and clock gates belong to the unit that begins their instance name, and those without a
unit's name (the top's own registers, its reset and enable synchronizers and its copy gate) to top. Every
spare cell belongs to the row of the spares. A logic
cell belongs to the unit whose registers, memories or clock gates its output reaches through the fewest cells,
and where units tie, to the one with the most inputs reached there; logic that reaches only ports belongs to
top. A clock buffer below a clock gate belongs to the gate's unit. A clock buffer above every gate is shared
equally over the clock pins of registers, memories and gates that it drives through the tree. The columns are
report_power's groups: clock (clock gates and buffers), flip-flops (sequential), logic (combinational) and
macros. A flip-flop is gated when a clock gate's output reaches its clock through buffers, inverters or a
further gate, and its gate's enable duty is the enable net's time high over the window's activity."""


class Cell:
    def __init__(self, name, master, group, pins):
        self.name = name
        self.master = master
        self.group = group
        self.pins = {pin: net for pin, _, net in pins}
        self.inputs = [net for _, direction, net in pins if direction == "in"]
        self.outputs = [net for _, direction, net in pins if direction == "out"]


def read_dump(path):
    """Every instance of a dump, its total power in mW, and the pins that the dump skipped as cell/pin, since
    the timer gave their net as NULL."""
    cells = {}
    power = {}
    skipped = []
    with open(read_path(path)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.replace("\\", "").split()
            if fields[:1] == ["skip"]:
                if len(fields) != 3 or fields[1] not in cells:
                    raise CannotRun(f"{path}:{number}: cannot read the line '{line.strip()[:80]}'")
                skipped.append(f"{fields[1]}/{fields[2]}")
                continue
            try:
                if fields[0] != "cell" or len(fields) % 3 != 2 or fields[3] not in GROUPS:
                    raise ValueError
                pins = [fields[index:index + 3] for index in range(5, len(fields), 3)]
                if any(direction not in ("in", "out") for _, direction, _ in pins):
                    raise ValueError
                power[fields[1]] = float(fields[4]) * 1e3
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read the line '{line.strip()[:80]}'")
            cells[fields[1]] = Cell(fields[1], fields[2], fields[3], pins)
    if not cells:
        raise CannotRun(f"{path} holds no instance")
    return cells, power, skipped


def report_groups(path):
    """report_power's group totals in mW."""
    text = read(path)
    groups = {}
    for column, group in list(GROUPS.items()) + [("total", "Total")]:
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            raise CannotRun(f"{path} has no {group} row")
        groups[column] = float(match.group(1)) * 1e3
    return groups


def name_unit(name):
    if name.startswith("spare_"):
        return "spares"
    return next((unit for unit in UNITS if name.startswith(unit + ".")), "top")


def register(name):
    """A flip-flop's register: its name without bit index and the synthesis suffix, loop indices as [*]."""
    name = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.loads = collections.defaultdict(list)
        for cell in cells.values():
            for net in cell.inputs:
                self.loads[net].append(cell)
        self.reached = {}

        # clock gates, the buffers below each and the flip-flops behind them
        self.gates = [cell for cell in cells.values() if cell.master == GATE]
        self.below = {}
        self.behind = {}
        self.nested = 0
        for gate in self.gates:
            self.gate_fanout(gate)
        self.gated = set().union(*self.behind.values())
        self.flops = [cell for cell in cells.values() if cell.group == "sequential"]

        # clock buffers above every gate, and the clock pins that each drives
        self.trunk = {name for name, cell in cells.items() if self.is_clock_buffer(cell) and name not in self.below}
        drivers = {net: cell.name for cell in cells.values() for net in cell.outputs}
        self.roots = [name for name in self.trunk
                      if not any(drivers.get(net) in self.trunk for net in cells[name].inputs)]
        self.sink_counts = {}

    def is_clock_buffer(self, cell):
        return cell.group == "clock" and cell.master != GATE and cell.outputs

    def gate_fanout(self, gate):
        if gate.name in self.behind:
            return self.behind[gate.name]
        flops = set()
        waiting = [gate.pins.get("GCLK")]
        while waiting:
            for load in self.loads.get(waiting.pop(), []):
                if load.master == GATE:
                    self.nested += 1
                    flops |= self.gate_fanout(load)
                elif self.is_clock_buffer(load):
                    self.below.setdefault(load.name, gate.name)
                    waiting += load.outputs
                elif load.group == "sequential":
                    flops.add(load.name)
        self.behind[gate.name] = flops
        return flops

    def is_sink(self, cell):
        return cell.group in ("sequential", "macro") or cell.master == GATE

    def sink_count(self, name):
        if name not in self.sink_counts:
            count = 0
            for net in self.cells[name].outputs:
                for load in self.loads.get(net, []):
                    if load.name in self.trunk:
                        count += self.sink_count(load.name)
                    elif self.is_sink(load):
                        count += 1
            self.sink_counts[name] = count
        return self.sink_counts[name]

    def trunk_shares(self, power):
        """Each clock pin's share of the buffers above every gate, in mW, and the buffers that drive none."""
        shares = collections.Counter()
        idle = []

        def descend(name, inherited):
            count = self.sink_count(name)
            if count == 0:
                idle.append(name)
                return
            per_pin = inherited + power[name] / count
            for net in self.cells[name].outputs:
                for load in self.loads.get(net, []):
                    if load.name in self.trunk:
                        descend(load.name, per_pin)
                    elif self.is_sink(load):
                        shares[load.name] += per_pin

        for root in self.roots:
            descend(root, 0.0)
        return shares, idle

    def reach(self, cell):
        """Depth and units of the registers, memories and gates that a cell's output reaches first."""
        if cell.name in self.reached:
            return self.reached[cell.name]
        self.reached[cell.name] = (math.inf, collections.Counter())
        best, units = math.inf, collections.Counter()
        for net in cell.outputs or cell.inputs:
            for load in self.loads.get(net, []):
                if load is cell:
                    continue
                if self.is_sink(load):
                    depth, found = 1, {name_unit(load.name): 1}
                else:
                    depth, found = self.reach(load)
                    depth += 1
                if depth < best:
                    best, units = depth, collections.Counter(found)
                elif depth == best:
                    units.update(found)
        self.reached[cell.name] = (best, units)
        return best, units

    def logic_unit(self, cell):
        units = self.reach(cell)[1]
        if not units:
            return "top"
        return max(units, key=lambda unit: (units[unit], -ROWS.index(unit)))

    def unit(self, cell):
        if cell.name.startswith("spare_"):
            return "spares"
        if self.is_sink(cell):
            return name_unit(cell.name)
        if cell.name in self.below:
            return name_unit(self.below[cell.name])
        return self.logic_unit(cell)


def window_power(design, power, groups, window):
    """Power by unit and column, the ungated flip-flops with their share of the clock buffers above every gate,
    and the clock tree's parts."""
    table = {row: collections.Counter() for row in ROWS}
    shares, idle = design.trunk_shares(power)
    for name, cell in design.cells.items():
        if name in design.trunk and name not in idle:
            continue
        table[design.unit(cell)][cell.group] += power[name]
    for name, share in shares.items():
        table[name_unit(name)]["clock"] += share
    for column, group in GROUPS.items():
        total = sum(table[row][column] for row in ROWS)
        if abs(total - groups[column]) > TOLERANCE_MW:
            raise CannotRun(f"the {window.name} dump's {group} power is {total:.4f} mW and report_power's "
                            f"{groups[column]:.4f} mW")

    total = sum(sum(table[row].values()) for row in ROWS)
    if abs(total - groups["total"]) > TOTAL_TOLERANCE_MW:
        raise CannotRun(f"the {window.name} window's units and spares sum to {total:.4f} mW and report_power's "
                        f"total is {groups['total']:.4f} mW, more than {TOTAL_TOLERANCE_MW} mW apart")

    ungated = {row: collections.Counter() for row in ROWS + ("total",)}
    registers = collections.defaultdict(collections.Counter)
    for cell in design.flops:
        if cell.name not in design.gated:
            for counter in (ungated[name_unit(cell.name)], ungated["total"], registers[register(cell.name)]):
                counter.update(flops=1, power=power[cell.name], clock=shares[cell.name])
    trunk = collections.Counter()
    for name, share in shares.items():
        cell = design.cells[name]
        trunk["gates" if cell.master == GATE else cell.group] += share
    return {"window": window, "groups": groups, "table": table, "ungated": ungated, "registers": registers,
            "sum": total,
            "trunk": trunk, "gates": sum(power[gate.name] for gate in design.gates),
            "below": sum(power[name] for name in design.below)}


def report(design, results, corner, period_ns):
    lines = [f"power by unit and by clock gate at {corner}, with the activity of the bench's peak workload on "
             "the final netlist", ""] + RULES.splitlines() + [""]
    for result in results:
        window, table, groups, trunk = result["window"], result["table"], result["groups"], result["trunk"]
        lines += [f"{window.name}: {window.start_ns:.0f} to {window.end_ns:.0f} ns, {window.length_ns:.0f} ns, "
                  f"{window.length_ns / period_ns:.1f} cycles of {period_ns} ns", "",
                  f"{'unit':12s} {'clock tree':>10s} {'flip-flops':>10s} {'logic':>8s} {'macros':>8s} "
                  f"{'total mW':>9s} {'energy nJ':>10s}"]
        table["total"] = sum(table.values(), collections.Counter())
        table["report_power"] = groups
        for row in ROWS + ("total", "report_power"):
            values = [table[row][column] for column in GROUPS]
            total = groups["total"] if row == "report_power" else sum(values)
            lines.append(f"{row:12s} {values[0]:10.3f} {values[1]:10.3f} {values[2]:8.3f} {values[3]:8.3f} "
                         f"{total:9.3f} {total * window.length_ns * 1e-3:10.1f}")
        lines += ["", f"The {len(design.gates)} clock gates draw {result['gates']:.3f} mW and the {len(design.below)} "
                  f"buffers below them {result['below']:.3f} mW. The {len(design.trunk)} buffers above every gate "
                  f"draw {sum(trunk.values()):.3f} mW: {trunk['sequential']:.3f} mW for ungated flip-flops, "
                  f"{trunk['gates']:.3f} mW for the gates and {trunk['macro']:.3f} mW for the memories.", "",
                  f"The units, top and the spares' row sum to {result['sum']:.4f} mW and report_power gives "
                  f"{groups['total']:.4f} mW, {abs(result['sum'] - groups['total']):.4f} mW apart; the report "
                  f"stops at more than {TOLERANCE_MW} mW in a group or {TOTAL_TOLERANCE_MW} mW in the total, "
                  "the rounding of report_power's five digits.", ""]
        skipped = result["skipped"]
        lines += [f"{len(skipped)} pins were left out of the {window.name} dump because the timer gave their net as "
                  "NULL" + (": " + ", ".join(skipped) if skipped else "") + ". Their cells' power is counted; "
                  "only the pin's connection is missing when logic is assigned to a unit.", ""]
    spares = [sum(result["table"]["spares"].values()) for result in results]
    totals = [result["groups"]["total"] for result in results]
    lines += [f"The spare cells draw {spares[0]:.4f} mW of the lines' {totals[0]:.3f} mW "
              f"({100 * spares[0] / totals[0]:.3f}%) and {spares[1]:.4f} mW of the readout's {totals[1]:.3f} mW "
              f"({100 * spares[1] / totals[1]:.3f}%).", ""]

    gated = collections.Counter(name_unit(name) for name in design.gated)
    flops = collections.Counter(name_unit(cell.name) for cell in design.flops)
    lines += [f"{len(design.gated)} of {len(design.flops)} flip-flops are behind {len(design.gates)} clock gates, "
              + (f"{design.nested} gates behind another gate." if design.nested else "no gate behind another."), "",
              "Flip-flops that no clock gate covers, with their own power and their share of the clock buffers "
              "above every gate", "",
              f"{'unit':12s} {'flops':>6s} {'gated':>6s} {'ungated':>8s} {'lines mW':>9s} {'clock mW':>9s} "
              f"{'readout mW':>11s} {'clock mW':>9s}"]
    gated["total"], flops["total"] = len(design.gated), len(design.flops)
    for row in ROWS + ("total",):
        first, second = (result["ungated"][row] for result in results)
        lines.append(f"{row:12s} {flops[row]:6d} {gated[row]:6d} {first['flops']:8d} {first['power']:9.3f} "
                     f"{first['clock']:9.3f} {second['power']:11.3f} {second['clock']:9.3f}")

    first, second = (result["registers"] for result in results)
    largest = sorted(second, key=lambda name: -(second[name]["power"] + second[name]["clock"]))[:20]
    lines += ["", "Ungated registers with the most power in the readout, flip-flops and their clock share together",
              "", f"{'register':50s} {'flops':>6s} {'lines mW':>9s} {'readout mW':>11s}"]
    for name in largest:
        lines.append(f"{name:50s} {second[name]['flops']:6d} {first[name]['power'] + first[name]['clock']:9.3f} "
                     f"{second[name]['power'] + second[name]['clock']:11.3f}")

    lines += ["", "Clock gates, with the share of each window's activity in which the enable is high", "",
              f"{'gate':48s} {'unit':12s} {'enable':24s} {'flops':>6s} {'lines':>7s} {'readout':>8s}"]
    for gate in sorted(design.gates, key=lambda gate: (ROWS.index(name_unit(gate.name)), gate.name)):
        duty = [100 * result["duty"][gate.name] for result in results]
        lines.append(f"{gate.name:48s} {name_unit(gate.name):12s} {gate.pins['GATE']:24s} "
                     f"{len(design.behind[gate.name]):6d} {duty[0]:6.1f}% {duty[1]:7.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="FIGURE lines of the workload on the final netlist")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="design.json", help="the design description, which gives the clock periods")
    for name in ("lines", "readout"):
        parser.add_argument(f"--{name}", nargs=3, required=True, metavar=("DUMP", "POWER_REPORT", "ACTIVITY"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        with open(read_path(args.limits), "rb") as handle:
            limits = tomllib.load(handle)
        period_ns = core_period(args.design)
        bounds = field_windows(bench_figures(args.figures), args.figures)
        design = None
        results = []
        for name in ("lines", "readout"):
            dump, power_report, activity = getattr(args, name)
            window = Window(name, activity, *bounds[name])
            if abs(window.activity_ns - window.length_ns) > 0.01 * window.length_ns:
                raise CannotRun(f"{activity} lasts {window.activity_ns:.0f} ns, not the {name} window's "
                                f"{window.length_ns:.0f} ns")
            cells, power, skipped = read_dump(dump)
            if design is None:
                design = Design(cells)
            elif {cell.name: cell.group for cell in cells.values()} != \
                    {cell.name: cell.group for cell in design.cells.values()}:
                raise CannotRun(f"{dump} holds other instances than the lines' dump")
            duty = {}
            for gate in design.gates:
                enable = gate.pins.get("GATE")
                if enable not in window.nets:
                    raise CannotRun(f"the enable {enable} of {gate.name} is not in {activity}")
                duty[gate.name] = window.nets[enable][0] / window.duration
            result = window_power(design, power, report_groups(power_report), window)
            result["duty"] = duty
            result["skipped"] = skipped
            results.append(result)
        lines = report(design, results, limits["power"]["corner"], period_ns)
    except (CannotRun, OSError, KeyError, StopIteration, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL unit power: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Clock gates, with the share of each window's activity in which the enable "
                                        "is high")]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
