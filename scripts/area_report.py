#!/usr/bin/env python3
"""Placed cells, area and leakage at slow of a final layout, by kind, by unit and by net."""

import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile

from unit_power import UNITS, Cell, Design

FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
GATE = "sg13g2_slgcp_1"
MOVABLE = ("PLACED", "UNPLACED")
AREA_TOLERANCE = 0.01

# name prefixes of the placement and repair steps, and the limit that calls each
LIMITS = (
    ("rebuffer", "timing"),
    ("split", "timing"),
    ("clone", "timing"),
    ("fanout", "fanout"),
    ("max_cap", "capacitance"),
    ("load_slew", "slew"),
    ("max_", "slew or capacitance"),
    ("wire", "long wire"),
    ("load", "slew"),
)
PORT_BUFFERS = ("input", "output", "port_buffer")
CLOCK_TREE = ("clkbuf", "clkload", "axi_clk_delay")

# kinds in the order of the table
KINDS = (
    ("flip-flops", "synthesized flip-flops"),
    ("logic", "synthesized logic and clock gates"),
    ("clock tree", "clock tree buffers and AXI trunk delay"),
    ("clock trim", "early-leaf and macro-clock delay buffers of the ECO"),
    ("hold", "hold cells"),
    ("trees", "high-fanout trees"),
    ("repair", "other placement and repair buffering"),
    ("ties", "tie cells"),
    ("ports", "port buffers"),
    ("antenna", "antenna diodes"),
    ("spare", "spare cells"),
    ("taps", "tap and well cells"),
)
HOLD_CLASSES = ("sram", "scan", "data", "other")


class CannotRun(Exception):
    pass


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = ""
        self.pins = {}
        self.leakage = None
        self.sequential = False

    @property
    def area(self):
        return self.size[0] * self.size[1]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths, masters):
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        found = 0
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            master = masters.setdefault(match.group(1), Master(match.group(1)))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size:
                master.size = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            master.kind = kind.group(1).split() if kind else []
            for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                master.pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            found += 1
        if not found:
            raise CannotRun(f"{path} holds no MACRO")


def read_liberties(paths, masters):
    scale = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
        if not unit or unit.group(1) not in scale:
            raise CannotRun(f"{path} has no leakage_power_unit that the report knows")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        if not starts:
            raise CannotRun(f"{path} holds no cell")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            master = masters.setdefault(name, Master(name))
            leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", body, re.M)
            if leakage:
                master.leakage = float(leakage.group(1)) * scale[unit.group(1)]
            master.sequential = re.search(r"^\s*(ff|latch)\s*\(", body, re.M) is not None


# layout and netlist

class Layout:
    def __init__(self):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.orientations = {}
        self.dbu = None


def read_def(path):
    layout = Layout()
    section = None
    seen = set()
    net = None
    with opened(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout.dbu = float(words[3])
                elif words[0] == "ROW" and "STEP" in words:
                    layout.rows.append((float(words[3]), float(words[4]), float(words[words.index("STEP") + 1])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue
            try:
                if section == "COMPONENTS":
                    if words[0] == "-":
                        status = next(word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED", "FIRM"))
                        where = words.index(status)
                        x, y = (0.0, 0.0) if status == "UNPLACED" else (float(words[where + 2]), float(words[where + 3]))
                        layout.components[plain(words[1])] = (words[2], status, x, y)
                        if status != "UNPLACED":
                            layout.orientations[plain(words[1])] = words[where + 5]
                elif section == "PINS":
                    if words[0] == "-":
                        net = plain(words[1])
                        layout.pins[net] = [None, None, None]
                    if "DIRECTION" in words:
                        layout.pins[net][0] = words[words.index("DIRECTION") + 1]
                    for status in ("PLACED", "FIXED"):
                        if status in words and layout.pins[net][1] is None:
                            where = words.index(status)
                            layout.pins[net][1:] = [float(words[where + 2]), float(words[where + 3])]
                elif section == "NETS":
                    if words[0] == "-":
                        net = plain(words[1])
                        layout.nets[net] = []
                        words = words[2:]
                    elif words[0] in ("+", "NEW") or net is None:
                        net = None
                        continue
                    text = " ".join(words)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]):
                        layout.nets[net].append((plain(instance), plain(pin)))
                    if text.rstrip().endswith(";") or " + " in text:
                        net = None
            except (StopIteration, IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read the line '{line.strip()[:80]}'")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise CannotRun(f"{path} has no {name} section")
    if layout.dbu is None:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    return layout


def read_netlist(path):
    """Every instance of a flat synthesized netlist, with its master and the nets of each pin bit."""
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    for match in re.finditer(rf"^\s*({identifier})\s+({identifier})\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", body):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [net.strip() for net in nets.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = plain(net.strip())
            elif nets:
                pins[pin] = plain(nets)
        instances[plain(name)] = (master, pins)
    if not instances:
        raise CannotRun(f"{path} holds no instance")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            outputs.add(name)
        else:
            outputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    return instances, outputs


# connectivity of the placed layout

class Placed:
    def __init__(self, layout, masters, synthesized):
        self.layout = layout
        self.masters = masters
        self.synthesized = synthesized
        self.cells = {name: component for name, component in layout.components.items()
                      if not component[0].startswith(FILLERS)}
        self.fillers = collections.Counter(component[0] for component in layout.components.values()
                                           if component[0].startswith(FILLERS))
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, members in layout.nets.items():
            for instance, pin in members:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    direction = (layout.pins.get(pin) or [None])[0]
                    if direction is None:
                        raise CannotRun(f"net {net} names the pin {pin}, which the PINS section lacks")
                    if direction == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                    continue
                if instance not in layout.components:
                    raise CannotRun(f"net {net} names the instance {instance}, which the COMPONENTS section lacks")
                master = masters[layout.components[instance][0]]
                direction = master.pins.get(pin)
                if direction is None:
                    raise CannotRun(f"net {net} names the pin {pin} of {instance}, which its master "
                                    f"{master.name} lacks")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, name):
        return self.masters[self.cells[name][0]]

    def is_buffer(self, name):
        master = self.cells[name][0]
        return master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_clkbuf", "sg13g2_clkinv"))

    def is_added_buffer(self, name):
        return name in self.cells and name not in self.synthesized and self.is_buffer(name)

    def output_net(self, name):
        for pin in self.master(name).outputs():
            net = self.pin_net.get((name, pin))
            if net is not None:
                return net
        return None

    def input_net(self, name):
        for pin, direction in self.master(name).pins.items():
            if direction == "INPUT" and (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    def tree(self, net):
        """Added buffers and inverters below a net, and the pins that they and the net reach."""
        buffers = []
        pins = []
        waiting = [net]
        while waiting:
            for instance, pin in self.loads.get(waiting.pop(), []):
                if instance != "PIN" and self.is_added_buffer(instance):
                    buffers.append(instance)
                    below = self.output_net(instance)
                    if below is not None:
                        waiting.append(below)
                else:
                    pins.append((instance, pin))
        return buffers, pins

    def root(self, name):
        """The driver pin above a chain of added buffers."""
        seen = set()
        while True:
            seen.add(name)
            net = self.input_net(name)
            driver = self.driver.get(net) if net is not None else None
            if driver is None:
                return None, net
            if driver[0] != "PIN" and self.is_added_buffer(driver[0]) and driver[0] not in seen:
                name = driver[0]
                continue
            return driver, net

    def location(self, instance, pin):
        if instance == "PIN":
            _, x, y = self.layout.pins[pin]
        else:
            _, _, x, y = self.cells[instance]
        if x is None:
            return None
        return x / self.layout.dbu, y / self.layout.dbu


# kinds

def limit_of(name):
    return next((limit for prefix, limit in LIMITS if name.startswith(prefix)), None)


def pin_class(placed, instance, pin):
    if instance == "PIN":
        return "data"
    master = placed.master(instance)
    if "BLOCK" in master.kind:
        return "sram"
    if pin == "SCD":
        return "scan"
    if pin == "D" and master.sequential:
        return "data"
    return "other"


def reset_root(placed, port):
    """The output of the cell behind a reset pin whose tree reaches the most reset pins."""
    buffers, pins = placed.tree(port)
    best = (0, None)
    for instance in {instance for instance, _ in pins if instance != "PIN"}:
        net = placed.output_net(instance)
        if net is None:
            continue
        count = sum(1 for _, pin in placed.tree(net)[1] if pin in ("RESET_B", "SET_B"))
        if count > best[0]:
            best = (count, net)
    if best[1] is None:
        raise CannotRun(f"no cell behind {port} drives a reset pin: cannot find its synchronizer")
    return best[1]


class Report:
    def __init__(self, placed, netlist):
        self.placed = placed
        self.netlist, self.outputs = netlist
        self.kind = {}
        self.unit = {}
        self.hold_class = {}
        self.trees = []
        self.tree_of = {}

        # high-fanout trees
        for label, root in (("scan_en", "scan_en"), ("test_mode", "test_mode"),
                            ("core reset", reset_root(placed, "rst_n")), ("AXI reset", reset_root(placed, "axi_rst_n"))):
            if root not in placed.loads:
                raise CannotRun(f"the layout has no net {root}")
            buffers, pins = placed.tree(root)
            self.trees.append((label, root, buffers, pins))
            for name in buffers:
                self.tree_of.setdefault(name, label)

        for name, (master_name, _, _, _) in placed.cells.items():
            self.kind[name] = self.classify(name, placed.masters[master_name])

        # synthesized cells by unit
        cells = {}
        for name, (master_name, _, _, _) in placed.cells.items():
            master = placed.masters[master_name]
            if "BLOCK" in master.kind:
                group = "macro"
            elif master_name == GATE or self.kind[name] in ("clock tree", "clock trim"):
                group = "clock"
            elif master.sequential:
                group = "sequential"
            else:
                group = "combinational"
            pins = [(pin, "out" if master.pins[pin] == "OUTPUT" else "in", placed.pin_net[(name, pin)])
                    for pin in master.pins if (name, pin) in placed.pin_net]
            cells[name] = Cell(name, master_name, group, pins)
        design = Design(cells)
        for name, kind in self.kind.items():
            if kind in ("flip-flops", "logic", "macros"):
                self.unit[name] = design.unit(cells[name])

        # hold cells by the endpoints that they serve
        for name, kind in self.kind.items():
            if kind == "hold":
                net = placed.output_net(name)
                pins = placed.tree(net)[1] if net else []
                classes = {pin_class(placed, instance, pin) for instance, pin in pins}
                self.hold_class[name] = next((item for item in HOLD_CLASSES if item in classes), "other")

    def classify(self, name, master):
        if "BLOCK" in master.kind:
            return "macros"
        if name in self.placed.synthesized:
            return "flip-flops" if master.sequential and master.name != GATE else "logic"
        if "ANTENNACELL" in master.kind or master.name.startswith("sg13g2_antenna"):
            return "antenna"
        if master.name.startswith(TIES):
            return "ties"
        if "WELLTAP" in master.kind or name.startswith(("tap", "TAP")):
            return "taps"
        if name.startswith("spare_"):
            return "spare"
        if name.startswith("clock_trim"):
            return "clock trim"
        if name.startswith(CLOCK_TREE):
            return "clock tree"
        if name.startswith("hold") or master.name.startswith("sg13g2_dlygate"):
            return "hold"
        if name.startswith(PORT_BUFFERS):
            return "ports"
        if name in self.tree_of:
            return "trees"
        if limit_of(name) or self.placed.is_buffer(name):
            return "repair"
        raise CannotRun(f"cell {name} ({master.name}) is of no kind: not in the synthesized netlist and of no "
                        "known name, master or tree")

    def name_kind(self, name):
        """The older count of added cells by the names that each step gives them."""
        kind = self.kind[name]
        if kind in ("trees", "repair"):
            if name.startswith(("rebuffer", "split", "clone")):
                return "placement and setup repair"
            if name.startswith(("fanout", "max_", "wire", "load")):
                return "slew, capacitance and fanout repair"
            return "other buffers"
        return kind

    def repair_nets(self):
        """The repair buffers grouped by the synthesized driver above them."""
        placed = self.placed
        groups = collections.defaultdict(list)
        for name, kind in self.kind.items():
            if kind == "repair" and placed.is_buffer(name):
                driver, net = placed.root(name)
                groups[driver or ("", net)].append(name)
        synthesized_loads = collections.defaultdict(list)
        for instance, (master_name, pins) in self.netlist.items():
            master = placed.masters.get(master_name)
            for pin, net in pins.items():
                if master is None or master.pins.get(pin, "INPUT") != "OUTPUT":
                    synthesized_loads[net].append(instance)
        for net in self.outputs:
            synthesized_loads[net].append("PIN")

        # synthesized buffers that placement removed hand their loads to the driver
        def reached(net, depth=0):
            count = 0
            for instance in synthesized_loads.get(net, []):
                master_name, pins = self.netlist.get(instance, ("", {}))
                if (instance not in placed.cells and master_name.startswith(("sg13g2_buf", "sg13g2_inv"))
                        and depth < 100):
                    count += sum(reached(below, depth + 1) for pin, below in pins.items()
                                 if placed.masters[master_name].pins.get(pin) == "OUTPUT")
                else:
                    count += 1
            return count
        rows = []
        for driver, buffers in groups.items():
            instance, pin = driver
            if instance == "PIN":
                net, driver_name = pin, f"pin {pin}"
            elif instance in self.netlist:
                net = self.netlist[instance][1].get(pin, placed.pin_net.get(driver))
                driver_name = f"{instance}/{pin} ({placed.cells[instance][0]})"
            else:
                net = placed.pin_net.get(driver, pin)
                driver_name = f"{instance}/{pin} ({placed.cells[instance][0]})" if instance else "none"
            final_net = placed.pin_net.get(driver) if instance else pin
            pins = placed.tree(final_net)[1] if final_net else []
            points = [point for point in (placed.location(*item) for item in pins) if point]
            box = (max(x for x, _ in points) - min(x for x, _ in points),
                   max(y for _, y in points) - min(y for _, y in points)) if points else (0.0, 0.0)
            limits = collections.Counter(limit_of(name) or "none" for name in buffers)
            rows.append({"net": net, "driver": driver_name, "pin": "/".join(item for item in driver if item),
                         "fanout": (len(synthesized_loads.get(net, [])), reached(net)), "loads": len(pins), "box": box, "buffers": buffers, "limits": limits})
        rows.sort(key=lambda row: (-len(row["buffers"]), row["net"]))
        return rows

    def ties(self):
        served = {}
        for name, kind in self.kind.items():
            if kind == "ties":
                net = self.placed.output_net(name)
                served[name] = len(self.placed.loads.get(net, [])) if net else 0
        return served


def totals(placed, names):
    cells = len(names)
    area = sum(placed.master(name).area for name in names)
    leakage = sum(placed.master(name).leakage for name in names)
    return cells, area, leakage


def row(label, figures, width=44):
    cells, area, leakage = figures
    return f"{label:{width}s} {cells:8,d} {area:14,.2f} {leakage:12,.3f}"


def header(label, width=44):
    return f"{label:{width}s} {'cells':>8s} {'area um^2':>14s} {'leakage uW':>12s}"


def placement_figures(paths):
    """The last movable and fixed areas that detailed placement printed in the logs of the stages in order."""
    figures = {}
    for path in paths:
        found = {}
        with opened(path) as handle:
            for line in handle:
                match = re.search(r"(Movable|Fixed) instances area(?: within core)?:\s+([\d.]+)\s*um\^2", line)
                if match:
                    found[match.group(1).lower()] = float(match.group(2))
        if "movable" in found:
            figures = dict(found, log=path)
    if "movable" not in figures:
        raise CannotRun(f"{' '.join(paths)} gives no movable instances area")
    return figures


def row_area(placed, names):
    """Area of cells rounded out to whole rows and sites, as detailed placement counts fixed cells."""
    rows = placed.layout.rows
    if not rows:
        return None
    dbu = placed.layout.dbu
    left = min(x for x, _, _ in rows) / dbu
    bottom = min(y for _, y, _ in rows) / dbu
    step = rows[0][2] / dbu
    heights = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) / dbu if len(heights) > 1 else None
    if not height:
        return None
    total = 0.0
    for name in names:
        master_name, _, x, y = placed.cells[name]
        width, tall = placed.masters[master_name].size
        x, y = x / dbu, y / dbu
        if placed.layout.orientations.get(name, "N") in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = left + math.floor((x - left) / step + 1e-6) * step
        x1 = left + math.ceil((x + width - left) / step - 1e-6) * step
        y0 = bottom + math.floor((y - bottom) / height + 1e-6) * height
        y1 = bottom + math.ceil((y + tall - bottom) / height - 1e-6) * height
        total += (x1 - x0) * (y1 - y0)
    return total


def check_masters(placed):
    for name in sorted({component[0] for component in placed.cells.values()}):
        master = placed.masters.get(name)
        if master is None or master.size is None:
            raise CannotRun(f"master {name} has no size in the LEF files read")
        if master.leakage is None:
            raise CannotRun(f"master {name} has no leakage in the Liberty files read")


def slacks(session, database, rows, work):
    """Worst setup slack at slow at each net's driver, with the final buffers and with the repair buffers
    removed, parasitics estimated from placement in both."""
    os.makedirs(work, exist_ok=True)
    request = os.path.join(work, "area_nets.tsv")
    answer = os.path.join(work, "area_slacks.tsv")
    with open(request, "w") as handle:
        for item in rows:
            handle.write(f"{item['pin']}\t{' '.join(item['buffers'])}\n")
    if os.path.exists(answer):
        os.remove(answer)
    environment = dict(os.environ, AREA_DATABASE=database, AREA_NETS=request, AREA_SLACKS=answer)
    log = os.path.join(work, "area_slacks.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(session) + ["scripts/area_slacks.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(answer):
        raise CannotRun(f"the slack session failed, see {log}")
    found = {}
    with open(answer) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CannotRun(f"{answer}: cannot read the line '{line.strip()[:80]}'")
            found[fields[0]] = fields[1:]
    for item in rows:
        if item["pin"] not in found:
            raise CannotRun(f"{answer} has no slack for {item['pin']}")
        item["slack_final"], item["removed"], item["slack_before"] = found[item["pin"]]


def write(report, args, figures, rows, slack_note):
    placed = report.placed
    lines = [f"Area of the final layout by kind, with leakage at slow (1.08 V, 125 C).", "",
             f"Read: the layout {args.layout}, the synthesized netlist {args.netlist}, the cell views "
             f"{', '.join(args.lef)}, the timing views {', '.join(args.liberty)} and the placement's movable "
             f"area from {figures['log']}, the last of the logs given that prints it.", slack_note, ""]

    # kinds
    by_kind = collections.defaultdict(list)
    for name, kind in report.kind.items():
        by_kind[kind].append(name)
    movable = [name for name, component in placed.cells.items() if component[1] in MOVABLE]
    fixed = [name for name, component in placed.cells.items() if component[1] not in MOVABLE]
    lines.append(header("kind"))
    for kind, label in KINDS:
        lines.append(row(label, totals(placed, [name for name in by_kind[kind] if name in movable])))
    moved = totals(placed, movable)
    lines.append(row("movable cells", moved))
    difference = moved[1] - figures["movable"]
    lines.append(f"{'placement movable instances area':44s} {'':8s} {figures['movable']:14,.2f}   "
                 f"difference {difference:+.2f} um^2")
    lines.append(row("fixed cells, outside that area", totals(placed, fixed)))
    fixed_spares = [name for name in fixed if name.startswith("spare_")]
    lines.append(row("  spare cells, placed fixed", totals(placed, fixed_spares)))
    lines.append(row("  macros and other fixed cells", totals(placed, [name for name in fixed if name not in fixed_spares])))
    lines.append(f"{'fill and decap, left out':44s} {sum(placed.fillers.values()):8,d}")
    lines.append("")
    lines.append("Detailed placement's movable area counts every placed cell that is not fixed. Fill and decap "
                 "are left out of it, because the last stage removes them before it places and inserts them again "
                 "after. The macros are fixed and count in its fixed area.")
    rounded = row_area(placed, fixed)
    if rounded is not None and "fixed" in figures:
        lines[-1] += (f" That area, {figures['fixed']:,.2f} um^2 in the log, is the fixed cells rounded out to "
                      f"whole rows and sites, which gives {rounded:,.2f} um^2 here.")
    lines.append("")
    synthesized = sum(1 for name in placed.cells if name in placed.synthesized)
    lines.append(f"Of the {len(placed.cells):,d} placed cells and macros (fill and decap left out), {synthesized:,d} "
                 f"are synthesized instances and {len(placed.cells) - synthesized:,d} were added. "
                 f"{len(placed.synthesized) - synthesized:,d} synthesized instances are not in the layout.")
    lines.append("")

    # units
    lines.append(f"{'unit':12s} {'flip-flops':>10s} {'area um^2':>12s} {'leakage uW':>11s} {'logic':>8s} "
                 f"{'area um^2':>12s} {'leakage uW':>11s}")
    for unit in UNITS + ("top",):
        flops = totals(placed, [name for name in by_kind["flip-flops"] if report.unit[name] == unit])
        logic = totals(placed, [name for name in by_kind["logic"] if report.unit[name] == unit])
        lines.append(f"{unit:12s} {flops[0]:10,d} {flops[1]:12,.2f} {flops[2]:11,.3f} {logic[0]:8,d} "
                     f"{logic[1]:12,.2f} {logic[2]:11,.3f}")
    lines.append("")

    # added cells by name
    counts = collections.Counter(report.name_kind(name) for name in placed.cells if name not in placed.synthesized)
    lines.append("Added cells by the names that each step gives them: " + ", ".join(
        f"{kind} {count:,d}" for kind, count in sorted(counts.items(), key=lambda item: -item[1])) + ".")
    lines.append("")

    # clock tree
    prefixes = collections.Counter()
    for name in by_kind["clock tree"] + by_kind["clock trim"]:
        prefixes[next((prefix for prefix in CLOCK_TREE + ("clock_trim",) if name.startswith(prefix)))] += 1
    lines.append("Clock tree: " + ", ".join(f"{prefix}* {count:,d}" for prefix, count in sorted(prefixes.items())) + ".")
    lines.append("")

    # hold
    lines.append(header("hold cells by the endpoint they serve"))
    for item in HOLD_CLASSES:
        label = {"sram": "SRAM input pins", "scan": "scan data inputs (SCD)", "data": "data inputs (D) and ports",
                 "other": "other pins"}[item]
        lines.append(row(label, totals(placed, [name for name in by_kind["hold"] if report.hold_class[name] == item])))
    lines.append("")

    # trees
    lines.append(f"{'tree':11s} {'root':24s} {'pins':>7s} {'buffers':>8s} {'elsewhere':>9s} "
                 f"{'area um^2':>11s} {'leakage uW':>10s}  pins reached")
    for label, root, buffers, pins in report.trees:
        own = [name for name in buffers if report.kind[name] == "trees"]
        _, area, leakage = totals(placed, own)
        reached = collections.Counter(pin if instance != "PIN" else "port" for instance, pin in pins)
        driver = placed.driver.get(root, ("PIN", root))
        source = driver[1] if driver[0] == "PIN" else "/".join(driver)
        lines.append(f"{label:11s} {source:24s} {len(pins):7,d} {len(buffers):8,d} {len(buffers) - len(own):9,d} "
                     f"{area:11,.2f} {leakage:10,.3f}  " + ", ".join(f"{pin} {count:,d}" for pin, count in reached.most_common(4)))
    lines.append("")

    # repair
    limits = collections.defaultdict(list)
    for name in by_kind["repair"]:
        limits[limit_of(name) or "unnamed buffers"].append(name)
    lines.append(header("other buffering by limit"))
    for limit, names in sorted(limits.items(), key=lambda item: -len(item[1])):
        lines.append(row(limit, totals(placed, names)))
    lines += ["", "The limit is told by the name: rebuffer, split and clone cells come from timing-driven "
              "placement and setup repair, fanout, max_cap, load_slew and wire cells from the electrical repair. "
              "A net's fanout is that of the synthesized netlist, directly and through the synthesized buffers "
              "that the layout no longer holds, and its loads are the pins that its buffers reach now.", ""]
    lines.append(f"{'synthesized net':30s} {'driver':40s} {'fanout':>9s} {'loads':>5s} {'loads box um':>12s} "
                 f"{'buffers':>7s} {'removed':>7s} {'slack':>7s} {'final':>7s}  limits")
    for item in rows[:args.top]:
        box = f"{item['box'][0]:.0f}x{item['box'][1]:.0f}"
        fanout = f"{item['fanout'][0]}/{item['fanout'][1]}"
        limits = ", ".join(f"{limit} {count}" for limit, count in item["limits"].most_common())
        lines.append(f"{item['net'][:30]:30s} {item['driver'][:40]:40s} {fanout:>9s} {item['loads']:5,d} {box:>12s} "
                     f"{len(item['buffers']):7,d} {item.get('removed', '-'):>7s} {item.get('slack_before', '-'):>7s} {item.get('slack_final', '-'):>7s}  {limits}")
    lines.append("")

    # ties
    served = report.ties()
    histogram = collections.Counter(served.values())
    lines.append(f"Ties: {len(served):,d} cells drive {sum(served.values()):,d} pins, {histogram[0]:,d} drive nothing. "
                 "Pins per tie: " + ", ".join(f"{pins} {count:,d}" for pins, count in sorted(histogram.items())) + ".")
    return lines, difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow Liberty files of the cells and macros")
    parser.add_argument("--placement-log", nargs="+", required=True,
                        help="logs of the placement stages in order, the last that placed the layout among them")
    parser.add_argument("--session", help="layout tool command, given the script last, for the slacks")
    parser.add_argument("--database", help="final database for the slacks")
    parser.add_argument("--work", default=tempfile.gettempdir(), help="folder of the slack session's files")
    parser.add_argument("--top", type=int, default=20, help="nets listed")
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        figures = placement_figures(args.placement_log)
        masters = {}
        read_lefs(args.lef, masters)
        read_liberties(args.liberty, masters)
        netlist = read_netlist(args.netlist)
        layout = read_def(args.layout)
        for name, component in layout.components.items():
            if component[0] not in masters or masters[component[0]].size is None:
                raise CannotRun(f"master {component[0]} of {name} has no size in the LEF files read")
        placed = Placed(layout, masters, set(netlist[0]))
        check_masters(placed)
        report = Report(placed, netlist)
        rows = report.repair_nets()
        if args.session:
            if not args.database:
                raise CannotRun("a slack session needs --database")
            slacks(args.session, args.database, rows[:args.top], args.work)
            note = ("Slack is the worst setup slack at slow in the func mode through each net's driver, in ns, "
                    f"with parasitics estimated from placement in {args.database}: with the net's repair buffers "
                    "removed (slack) and as the layout stands (final). The session removes buffers only, so the "
                    "inverters of a tree stay in place, and the removed column counts the cells taken out. The buffers of all "
                    "listed nets are removed together, so a path through several of them loses them all.")
        else:
            note = "No timing session was run, so the nets carry no slack."
        lines, difference = write(report, args, figures, rows, note)
    except CannotRun as error:
        print(f"FAIL area report: {error}")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    if abs(difference) > AREA_TOLERANCE:
        print(f"FAIL area report: the movable cells' area differs from the placement's {figures['movable']:.2f} "
              f"um^2 by {difference:+.2f} um^2")
        sys.exit(1)
    print(f"PASS area report: every cell has a kind and the movable area matches the placement's "
          f"{figures['movable']:.2f} um^2")


if __name__ == "__main__":
    main()
