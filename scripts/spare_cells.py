#!/usr/bin/env python3
"""Spare cell groups of a placed DEF: the mix of every group, the distance from each logic cell to the nearest
group and, with the layout's netlist, the ties, clocks and scan connections of the spares."""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict

# function in the instance name, kit master, fewest and most a group, role
SPARE_MIX = (
    ("nand2", "sg13g2_nand2_1", 2, 2, "logic"),
    ("nor2", "sg13g2_nor2_1", 2, 2, "logic"),
    ("inv", "sg13g2_inv_1", 2, 2, "logic"),
    ("ao21", "sg13g2_a21o_1", 1, 1, "logic"),
    ("mux2", "sg13g2_mux2_1", 1, 1, "logic"),
    ("xor2", "sg13g2_xor2_1", 1, 1, "logic"),
    ("buf4", "sg13g2_buf_4", 1, 1, "logic"),
    ("flop", "sg13g2_sdfrbpq_1", 2, 2, "flop"),
    ("clock_gate", "sg13g2_slgcp_1", 0, 1, "gate"),
    ("gate_enable", "sg13g2_inv_1", 0, 1, "enable"),
    ("tie_lo", "sg13g2_tielo", 0, 2, "tie"),
    ("tie_hi", "sg13g2_tiehi", 0, 1, "tie"),
)
TIES_A_GROUP = 3

SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)$")
NOT_LOGIC = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antenna*", "sg13g2_tielo", "sg13g2_tiehi")
TIE_OUTPUTS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*")
INVERTERS = ("sg13g2_inv_*",)
CLOCK_GATES = ("sg13g2_slgcp_*", "sg13g2_lgcp_*")
ROTATED = ("E", "W", "FE", "FW")
BINS = 8


class Unreadable(Exception):
    pass


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def read_lef(path):
    """Size and pin directions of every cell of a LEF."""
    cells = {}
    cell = pin = None
    properties = False
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "PROPERTYDEFINITIONS" or properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "MACRO":
            if len(words) != 2:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            cell = {"name": words[1], "size": None, "pins": {}}
            cells[words[1]] = cell
            pin = None
        elif cell is None:
            continue
        elif words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            try:
                cell["size"] = (float(words[1]), float(words[3]))
            except ValueError:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
        elif words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            pin = words[1]
            cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            if len(words) < 3 or words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            cell["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            cell["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) == 2:
            if pin and words[1] == pin:
                pin = None
            elif words[1] == cell["name"]:
                if cell["size"] is None:
                    raise Unreadable(f"{where}: cell {cell['name']} has no SIZE")
                cell = pin = None
    if not cells:
        raise Unreadable(f"{path} holds no MACRO")
    return cells


def read_components(path):
    """Units and components (name, master, status, x, y, orientation) of a DEF, in database units."""
    units = None
    components = []
    declared = None
    inside = False
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or not words[3].isdigit() or words[4] != ";" or int(words[3]) == 0:
                        raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
                    if units is None:
                        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line before COMPONENTS")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unreadable(f"{path}:{start}: component not ended with ';'")
                break
            for word in words:
                if not statement:
                    start = number
                if word == ";":
                    components.append(parse_component(statement, f"{path}:{start}"))
                    statement = []
                else:
                    statement.append(word)
        else:
            if inside:
                raise Unreadable(f"{path}: COMPONENTS section has no END COMPONENTS")
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if not components:
        raise Unreadable(f"{path}: COMPONENTS section is empty")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared} components and holds {len(components)}")
    return units, components


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-" or words[1] == "+" or words[2] == "+":
        raise Unreadable(f"{where}: cannot parse component '{' '.join(words)}'")
    name = words[1].replace("\\", "")
    status = "UNPLACED"
    x = y = None
    orientation = "N"
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise Unreadable(f"{where}: cannot parse component '{' '.join(words)}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = words[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")":
                raise Unreadable(f"{where}: cannot parse the placement of {name}")
            try:
                x, y = int(part[1]), int(part[2])
            except ValueError:
                raise Unreadable(f"{where}: cannot parse the placement of {name}")
            status, orientation = keyword, part[4]
            if orientation not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise Unreadable(f"{where}: unknown orientation {orientation} of {name}")
            index += 7
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return {"name": name, "master": words[2], "status": status, "x": x, "y": y, "orientation": orientation}


def center_of(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orientation"] in ROTATED:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def classify(components, cells):
    """Spares by group, logic cells, macros, and the faults of spare names and masters."""
    functions = {row[0]: row for row in SPARE_MIX}
    groups = defaultdict(list)
    logic = []
    macros = []
    faults = []
    for component in components:
        master = component["master"]
        if master not in cells:
            if master.startswith("sg13g2_"):
                faults.append(f"{component['name']} is an unknown master {master}")
            else:
                macros.append(component)
            continue
        if component["name"].startswith("spare_"):
            found = SPARE_NAME.match(component["name"])
            function = next((function for function in functions
                             if found and re.fullmatch(re.escape(function) + r"(_\d+)?", found.group(2))), None)
            if function is None:
                faults.append(f"{component['name']} ({master}) is not a known spare function")
                continue
            pattern = functions[function][1]
            if not fnmatch.fnmatchcase(master, pattern):
                faults.append(f"{component['name']} is {master}, where a {function} spare is {pattern}")
                continue
            component["function"] = function
            component["group"] = "g" + found.group(1)
            groups[component["group"]].append(component)
        elif not matches(master, NOT_LOGIC):
            logic.append(component)
    return groups, logic, macros, faults


def check_mix(groups):
    faults = []
    for group in sorted(groups):
        counts = Counter(component["function"] for component in groups[group])
        for function, master, least, most, role in SPARE_MIX:
            count = counts[function]
            if count < least or count > most:
                need = f"{least}" if least == most else f"{least} to {most}"
                faults.append(f"group {group} has {count} {function} ({master}), needs {need}")
        ties = sum(counts[row[0]] for row in SPARE_MIX if row[4] == "tie")
        if ties > TIES_A_GROUP:
            faults.append(f"group {group} has {ties} ties, at most {TIES_A_GROUP}")
    return faults


# netlist

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


def tokenize(path):
    text = open(path).read()
    tokens = []
    for number, line in enumerate(strip_comments(text).split("\n"), 1):
        for found in TOKEN.finditer(line):
            escaped, constant, word, digits, mark = found.groups()
            if escaped is not None:
                tokens.append(("name", escaped, number))
            elif constant is not None:
                tokens.append(("constant", constant, number))
            elif word is not None:
                tokens.append(("name", word, number))
            elif digits is not None:
                tokens.append(("number", digits, number))
            else:
                tokens.append(("mark", mark, number))
    return tokens


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Netlist:
    """One flat module: ports, instances with their connections by pin, and each net's pins."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.tokens = tokenize(path)
        self.position = 0
        self.parse()
        self.connect()

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.fail(f"expected '{value}', found '{token[1]}'" if value else "unexpected end of file")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            if self.take("module") and modules:
                self.fail("holds more than one module; a flat netlist is needed")
            modules += 1
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            raise Unreadable(f"{self.path} holds no module")

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def statement(self):
        kind, word, _ = self.peek()
        if kind != "name":
            self.fail(f"cannot parse statement at '{word}'")
        if word in ("input", "output", "inout"):
            self.take()
            bits = self.range_of()
            while True:
                name = self.take()[1]
                if bits:
                    step = 1 if bits[1] >= bits[0] else -1
                    for index in range(bits[0], bits[1] + step, step):
                        self.ports[f"{name}[{index}]"] = word
                else:
                    self.ports[name] = word
                if self.take()[1] == ";":
                    break
        elif word in ("wire", "tri", "supply0", "supply1"):
            self.skip_statement()
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            self.instance()

    def expression(self):
        """Nets of a connection, most significant first; None stands for an open pin."""
        kind, word, _ = self.peek()
        if word == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take()[1] == "}":
                    return nets
        if word == ")":
            return [None]
        if kind == "constant":
            self.take()
            return [word]
        if kind != "name":
            self.fail(f"cannot parse connection at '{word}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                low = self.take()[1]
                self.take("]")
                step = 1 if int(low) >= int(high) else -1
                return [f"{word}[{index}]" for index in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return [word]

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {master} are not read")
        name = self.take()[1]
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position, which is not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "pins": pins}

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for name, direction in self.ports.items():
            net = self.canonical(name)
            (self.drivers if direction == "input" else self.loads)[net].append(("port", name))
        for name, instance in self.instances.items():
            cell = self.cells.get(instance["master"], {"pins": {}})
            for pin, nets in instance["pins"].items():
                nets = [self.canonical(net) if net else None for net in nets]
                instance["pins"][pin] = nets
                direction = cell["pins"].get(pin, {}).get("direction")
                for net in nets:
                    if net is None:
                        continue
                    (self.drivers if direction == "OUTPUT" else self.loads)[net].append((name, pin))

    def net_of(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def tie_level(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return None
        master = self.instances[drivers[0][0]]["master"]
        output = TIE_OUTPUTS.get(master)
        return output[1] if output and output[0] == drivers[0][1] else None

    def forward(self, ports, through, nets=()):
        """Nets reached from the ports or nets through the given (master patterns, input, output, inverts) cells,
        each with True where an odd number of inverters lies on the way."""
        reached = set()
        queue = [(self.canonical(port), False) for port in ports if port in self.ports]
        queue += [(net, False) for net in nets if net]
        while queue:
            net, inverted = queue.pop()
            if (net, inverted) in reached:
                continue
            reached.add((net, inverted))
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    continue
                master = self.instances[instance]["master"]
                for patterns, input_pin, output_pin, inverts in through:
                    if pin == input_pin and matches(master, patterns):
                        output = self.net_of(instance, output_pin)
                        if output:
                            queue.append((output, inverted != inverts))
        return reached


def describe(netlist, net):
    if net is None:
        return "is open"
    if "'" in net:
        return f"is on the constant {net} with no tie cell"
    drivers = netlist.drivers.get(net, [])
    if not drivers:
        return f"is on net {net}, which nothing drives"
    level = netlist.tie_level(net)
    if level:
        return f"is on tie-{level} net {net}"
    sources = ", ".join(f"port {pin}" if instance == "port" else f"{instance}/{pin}" for instance, pin in drivers[:2])
    return f"is on net {net} from {sources}"


def read_used(path):
    """Spares that a change has taken, from lines 'spare NAME MASTER ROLE'."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "spare" or len(words) < 3:
                raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
            used[words[1]] = {"master": words[2], "role": " ".join(words[3:]) or "-"}
    if not used:
        raise Unreadable(f"{path}: lists no spare")
    return used


def check_connections(netlist, groups, def_spares, cells, scan_enable, clock_ports, core_reset, used=None):
    used = used or {}
    faults = []
    for port in [scan_enable] + clock_ports:
        if port not in netlist.ports:
            faults.append(f"the netlist has no port {port}")
    # repair splits the scan enable tree with pairs of inverters, so only the true polarity counts
    repeaters = [(BUFFERS, "A", "X", False), (INVERTERS, "A", "Y", True)]
    scan_nets = {net for net, inverted in netlist.forward([scan_enable], repeaters) if not inverted}
    clock_nets = {net for net, _ in netlist.forward(clock_ports, repeaters + [(CLOCK_GATES, "CLK", "GCLK", False)])}
    if "/" in core_reset:
        instance, pin = core_reset.rsplit("/", 1)
        reset_start = [netlist.net_of(instance, pin)] if instance in netlist.instances else []
        if not reset_start or reset_start[0] is None:
            faults.append(f"the netlist has no core reset driver {core_reset}")
        reset_nets = {net for net, inverted in netlist.forward([], repeaters, reset_start) if not inverted}
    else:
        if core_reset not in netlist.ports:
            faults.append(f"the netlist has no port {core_reset}")
        reset_nets = {net for net, inverted in netlist.forward([core_reset], repeaters) if not inverted}
    roles = {row[0]: row[4] for row in SPARE_MIX}

    def pin_fault(name, pin, want, net):
        faults.append(f"{name} {pin} {describe(netlist, net)}, needs {want}")

    # a clock gate may serve the flip-flops of neighbouring groups too, and the routed tree may put delay
    # buffers between a gate and its flip-flops
    spare_gated = set()
    for spares in groups.values():
        for spare in spares:
            if roles[spare["function"]] == "gate" and spare["name"] in netlist.instances:
                output = netlist.net_of(spare["name"], "GCLK")
                spare_gated |= {net for net, inverted in netlist.forward([], [(BUFFERS, "A", "X", False)], [output])
                                if not inverted}

    for group in sorted(groups):
        spares = groups[group]
        gates = [spare["name"] for spare in spares if roles[spare["function"]] == "gate"]
        enables = [spare["name"] for spare in spares if roles[spare["function"]] == "enable"]
        gate_enable = netlist.net_of(enables[0], "Y") if len(enables) == 1 and enables[0] in netlist.instances else None
        gate_held_open = len(enables) == 1 and enables[0] in used
        for spare in spares:
            name = spare["name"]
            if name not in netlist.instances:
                faults.append(f"{name} of the DEF is not in the netlist")
                continue
            instance = netlist.instances[name]
            if instance["master"] != spare["master"]:
                faults.append(f"{name} is {spare['master']} in the DEF and {instance['master']} in the netlist")
                continue
            role = roles[spare["function"]]
            pins = cells[spare["master"]]["pins"]
            inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
            nets = {pin: netlist.net_of(name, pin) for pin in inputs + outputs}

            # a used spare serves the change: its inputs must be driven and its output must drive
            if name in used:
                floating = [pin for pin in inputs if nets[pin] is None or not netlist.drivers.get(nets[pin])]
                for pin in floating:
                    faults.append(f"used spare {name} input {pin} is floating: it {describe(netlist, nets[pin])}")
                for pin in outputs:
                    if pin == "Q_N":
                        continue
                    if not nets[pin] or not netlist.loads.get(nets[pin]):
                        faults.append(f"used spare {name} output {pin} drives nothing")
                if role == "flop":
                    if nets["CLK"] not in spare_gated:
                        pin_fault(name, "CLK", "the output of a spare clock gate, through buffers", nets["CLK"])
                    if nets["SCE"] not in scan_nets:
                        pin_fault(name, "SCE", f"{scan_enable} through buffers", nets["SCE"])
                if role == "enable" and nets["A"] not in reset_nets:
                    pin_fault(name, "A", f"the core reset from {core_reset} through buffers", nets["A"])
                continue

            if role == "logic":
                for pin in inputs:
                    net = nets[pin]
                    if net is None or not netlist.drivers.get(net):
                        faults.append(f"{name} input {pin} is floating: it {describe(netlist, net)}")
                    elif not netlist.tie_level(net):
                        pin_fault(name, pin, "a tie net", net)
                for pin in outputs:
                    net = nets[pin]
                    others = [load for load in netlist.loads.get(net, []) + netlist.drivers.get(net, [])
                              if load != (name, pin)] if net else []
                    if others:
                        faults.append(f"{name} output {pin} is connected to {len(others)} pins on net {net}")

            elif role == "flop":
                if netlist.tie_level(nets["D"]) != "low":
                    pin_fault(name, "D", "a tie-low net", nets["D"])
                if netlist.tie_level(nets["RESET_B"]) != "high":
                    pin_fault(name, "RESET_B", "a tie-high net", nets["RESET_B"])
                if nets["CLK"] not in spare_gated:
                    pin_fault(name, "CLK", "the output of a spare clock gate, through buffers", nets["CLK"])
                if nets["SCE"] not in scan_nets:
                    pin_fault(name, "SCE", f"{scan_enable} through buffers", nets["SCE"])
                scan_data = nets["SCD"]
                if scan_data is None or "'" in scan_data or not netlist.drivers.get(scan_data):
                    faults.append(f"{name} SCD is not driven, so the flop is off the scan chains: it "
                                  f"{describe(netlist, scan_data)}")
                elif netlist.tie_level(scan_data):
                    pin_fault(name, "SCD", "a scan chain", scan_data)

            elif role == "enable":
                if nets["A"] not in reset_nets:
                    pin_fault(name, "A", f"the core reset from {core_reset} through buffers", nets["A"])
                others = [load for load in netlist.loads.get(nets["Y"], []) if load != (gates[0] if gates else None, "GATE")]
                if nets["Y"] is None or others:
                    faults.append(f"{name} output Y must drive the group's clock gate alone")

            elif role == "gate" and gate_held_open:
                if netlist.tie_level(nets["GATE"]) != "high":
                    pin_fault(name, "GATE", "a tie-high net, since the group's gate enable serves a change", nets["GATE"])
                if nets["SCE"] not in scan_nets:
                    pin_fault(name, "SCE", f"{scan_enable} through buffers", nets["SCE"])
                if nets["CLK"] not in clock_nets or netlist.tie_level(nets["CLK"]):
                    pin_fault(name, "CLK", f"the clock tree of {' or '.join(clock_ports)}", nets["CLK"])

            elif role == "gate":
                if gate_enable is None or nets["GATE"] != gate_enable:
                    pin_fault(name, "GATE", "the group's gate enable, held low outside the core reset", nets["GATE"])
                if nets["SCE"] not in scan_nets:
                    pin_fault(name, "SCE", f"{scan_enable} through buffers", nets["SCE"])
                if nets["CLK"] not in clock_nets or netlist.tie_level(nets["CLK"]):
                    pin_fault(name, "CLK", f"the clock tree of {' or '.join(clock_ports)}", nets["CLK"])

    for name in sorted(netlist.instances):
        if name.startswith("spare_") and name not in def_spares:
            faults.append(f"spare {name} of the netlist is not a spare of the DEF")
    by_name = {spare["name"]: spare for spares in groups.values() for spare in spares}
    for name, entry in sorted(used.items()):
        if name not in by_name:
            faults.append(f"used spare {name} is not a spare of the DEF")
        elif by_name[name]["master"] != entry["master"]:
            faults.append(f"used spare {name} is {by_name[name]['master']}, listed as {entry['master']}")
    return faults


def distances(groups, logic, cells, units):
    centers = {}
    for group, spares in groups.items():
        points = [center_of(spare, cells, units) for spare in spares]
        centers[group] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    measured = []
    for component in logic:
        x, y = center_of(component, cells, units)
        distance, group = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centers.items())
        measured.append((distance, group, component, (x, y)))
    return centers, measured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("--netlist", help="Verilog netlist of the same layout, for the connections")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance to a group, um")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock-ports", default="clk,axi_clk")
    parser.add_argument("--core-reset", default="u_core_rst.u_bypass/X",
                        help="driver pin (INSTANCE/PIN) or port of the core reset, active low")
    parser.add_argument("--used", help="spares that a change has taken, a line 'spare NAME MASTER ROLE' each")
    args = parser.parse_args()

    for path in (args.def_file, args.lef, args.netlist, args.used):
        if path and not os.path.isfile(path):
            sys.exit(f"FAIL spare_cells: missing {path}")
    try:
        cells = read_lef(args.lef)
        units, components = read_components(args.def_file)
        netlist = Netlist(args.netlist, cells) if args.netlist else None
        used = read_used(args.used) if args.used else {}
    except (Unreadable, ValueError, UnicodeDecodeError) as error:
        sys.exit(f"FAIL spare_cells: {error}")

    groups, logic, macros, faults = classify(components, cells)
    if not groups:
        for fault in faults:
            print(f"FAIL spare_cells: {fault}")
        sys.exit(f"FAIL spare_cells: no spare groups in {args.def_file} ({len(components)} components)")
    unplaced = [component["name"] for component in [spare for spares in groups.values() for spare in spares] + logic
                if component["x"] is None]
    if unplaced:
        sys.exit(f"FAIL spare_cells: {len(unplaced)} cells are not placed, the first {unplaced[0]}")
    faults += check_mix(groups)

    # mix and area
    functions = Counter(spare["function"] for spares in groups.values() for spare in spares)
    area = sum(math.prod(cells[spare["master"]]["size"]) for spares in groups.values() for spare in spares)
    print(f"{args.def_file}: {len(groups)} spare groups, {sum(functions.values())} spare cells, "
          f"{area:.1f} um2 of spares ({area / len(groups):.1f} a group)")
    print("spares by function: " + ", ".join(f"{function} {functions[function]}" for function, *_ in SPARE_MIX))
    print(f"logic cells measured: {len(logic)}, macros left out: {len(macros)}")

    # distance to the nearest group
    centers, measured = distances(groups, logic, cells, units)
    for group in sorted(centers):
        print(f"  {group}: {len(groups[group])} cells, center ({centers[group][0]:.2f}, {centers[group][1]:.2f})")
    if measured:
        worst = max(measured, key=lambda row: row[0])
        distance, group, component, (x, y) = worst
        print(f"largest distance {distance:.2f} um: {component['name']} ({component['master']}) at "
              f"({x:.2f}, {y:.2f}), nearest group {group}")
        width = args.limit / BINS
        counts = Counter(min(int(row[0] // width), BINS) for row in measured)
        print("logic cells by distance to the nearest group (um)")
        for index in range(BINS + 1):
            label = f"{index * width:7.1f} to {(index + 1) * width:7.1f}" if index < BINS else f"over {args.limit:7.1f}"
            print(f"  {label:>20s} {counts[index]:8d}")
        far = sorted((row for row in measured if row[0] > args.limit), key=lambda row: -row[0])
        for distance, group, component, (x, y) in far[:10]:
            faults.append(f"logic cell {component['name']} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the "
                          f"nearest spare group {group}, over the {args.limit:g} um limit")
        if len(far) > 10:
            faults.append(f"{len(far) - 10} more logic cells are farther than {args.limit:g} um from every group")
    else:
        print("no logic cells to measure")

    # connections
    if netlist:
        clock_ports = [port for port in args.clock_ports.split(",") if port]
        def_spares = {component["name"] for component in components if component["name"].startswith("spare_")}
        faults += check_connections(netlist, groups, def_spares, cells, args.scan_enable, clock_ports, args.core_reset,
                                    used)
        print(f"connections read from {args.netlist}: {len(netlist.instances)} instances")
        if used:
            print(f"used spares, checked as driven and driving ({len(used)}):")
            for name, entry in sorted(used.items()):
                print(f"  {name} {entry['master']} {entry['role']}")
            print(f"every other spare checked as built: {len(def_spares) - len(used)}")
    else:
        print("connections not checked: no netlist given")

    for fault in faults:
        print(f"FAIL spare_cells: {fault}")
    if faults:
        print(f"spare cells: {len(faults)} faults")
        return 1
    print("spare cells passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
