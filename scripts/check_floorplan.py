#!/usr/bin/env python3
"""Hold a floorplan or placed DEF of skate_spa to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
GROUPS = ("utilization", "macros", "pins", "scan", "layers")
ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SETTINGS_DUMP = r"""
rename file file_builtin
proc file {args} {
  if {[lindex $args 0] eq "mkdir"} { return }
  return [file_builtin {*}$args]
}
source flow/settings.tcl
foreach name {core_utilization core_margin macro_halo channel_height back_gap corridor_width routing_layers
              scan_chain_count scan_chain_max scan_axi_chain tech_lef cell_lef pdk_dir pins_file} {
  puts "$name\t[set $name]"
}
puts "macro_names\t[join $macro_names { }]"
puts "macro_lefs\t[join $macro_lefs { }]"
puts "scan_masters\t[join [dict values $scan_map] { }]"
foreach {band orient entries} $macro_bands {
  foreach entry $entries {
    puts "band\t$band $orient [join $entry { }]"
  }
}
"""


def read_pending(path=None):
    # CHECK_PENDING names another list; the bad cases use an empty one, so that only the check judges them
    path = path or os.environ.get("CHECK_PENDING", "signoff/pending")
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Failures:
    def __init__(self):
        self.items = []
        self.open = []
        self.pending = read_pending()

    def add(self, group, message, key=None):
        # a miss listed in signoff/pending under its key stays open and is printed, not failed
        if key and key in self.pending:
            self.open.append((group, message))
            print(f"OPEN {group}: {message} (pending {key})")
            return
        self.items.append((group, message))
        print(f"FAIL {group}: {message}")


def read_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, text=True, capture_output=True, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"cannot read flow/settings.tcl: {result.stderr.strip()}")
    settings = {"bands": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        if key == "band":
            band, orient, pattern, half, column = value.split()
            settings["bands"].append((band, orient, pattern, half, int(column)))
        else:
            settings[key] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text):
    return [statement.split() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, step_x))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "origin": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["origin"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        design["components"][words[1]] = component

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"ports": []}
        layer = box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER") and layer:
                x, y = int(words[index + 2]), int(words[index + 3])
                pin["ports"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                design["layers"].add(layer)
                layer = None
        design["pins"][words[1]] = pin

    for words in statements(section(text, "BLOCKAGES")):
        if "RECT" in words:
            index = words.index("RECT")
            box = tuple(int(words[index + offset]) for offset in (2, 3, 6, 7))
            design["blockages"].append(("SOFT" in words, box))

    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)", body))
        if name != "NETS":
            continue
        for words in statements(body):
            if words[0] != "-":
                continue
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = members
    return design


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = int(round(width * dbu)), int(round(height * dbu))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, settings):
    margin = int(round(float(settings["core_margin"]) * design["dbu"]))
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_utilization(design, masters, settings, stage, failures):
    dbu = design["dbu"]
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            failures.add("utilization", f"master {component['master']} is in no LEF")
            return
        width, height = master["size"]
        area += width * height
    core = core_box(design, settings)
    core_area = ((core[2] - core[0]) / dbu) * ((core[3] - core[1]) / dbu)
    percent = 100.0 * area / core_area
    target = float(settings["core_utilization"])
    low, high = (target - 2.0, target + 2.0) if stage == "floorplan" else (target - 2.0, target + 12.0)
    print(f"utilization {percent:.1f} % of a {core_area / 1e6:.3f} mm2 core (target {target:g} %)")
    if not low <= percent <= high:
        failures.add("utilization", f"{percent:.1f} % lies outside {low:g} to {high:g} % at {stage}")


def check_macros(design, masters, settings, failures):
    dbu = design["dbu"]
    halo = int(round(float(settings["macro_halo"]) * dbu))
    macro_names = settings["macro_names"].split()
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in macro_names}
    if len(macros) != 15:
        failures.add("macros", f"{len(macros)} macros found, 15 expected")
    die = design["die"]
    center = (die[0] + die[2]) / 2
    boxes = {}
    for name, component in macros.items():
        if component["status"] not in ("FIXED", "COVER"):
            failures.add("macros", f"{name} is not fixed")
            continue
        boxes[name] = box_of(component, masters, dbu)
        if component["halo"] is None or min(component["halo"]) < halo:
            failures.add("macros", f"{name} has halo {component['halo']}, at least {halo} expected")

    band_boxes = defaultdict(list)
    for band, orient, pattern, half, column in settings["bands"]:
        found = [name for name in boxes if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            failures.add("macros", f"pattern {pattern} matches {len(found)} placed macros")
            continue
        name = found[0]
        box = boxes[name]
        if macros[name]["orient"] != ORIENT_DEF[orient]:
            failures.add("macros", f"{name} in {band} is {macros[name]['orient']}, {ORIENT_DEF[orient]} expected")
        side = "west" if box[2] <= center else "east" if box[0] >= center else "centre"
        if side != half:
            failures.add("macros", f"{name} lies {side} of the corridor, {half} expected")
        band_boxes[band].append(box)

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.add("macros", f"{first} and {second} overlap")

    spans = {band: (min(box[1] for box in items), max(box[3] for box in items))
             for band, items in band_boxes.items()}
    order = ["row1", "row2", "row3", "row4"]
    if all(band in spans for band in order):
        channel = float(settings["channel_height"]) * dbu
        for upper, lower, gap in (("row1", "row2", channel), ("row3", "row4", channel),
                                  ("row2", "row3", float(settings["back_gap"]) * dbu)):
            if spans[upper][0] - spans[lower][1] < gap - 1:
                failures.add("macros", f"{upper} and {lower} stand {(spans[upper][0] - spans[lower][1]) / dbu:.2f} um apart, "
                                       f"{gap / dbu:.2f} expected")
        core = core_box(design, settings)
        if abs(spans["row4"][0] - core[1]) > 4 * dbu:
            failures.add("macros", "row4 is not flush with the south core edge")
        corridor = float(settings["corridor_width"]) * dbu
        west_edge = max(box[2] for items in band_boxes.values() for box in items if box[2] <= center)
        east_edge = min(box[0] for items in band_boxes.values() for box in items if box[0] >= center)
        if east_edge - west_edge < corridor - 1:
            failures.add("macros", f"corridor is {(east_edge - west_edge) / dbu:.2f} um, {corridor / dbu:.0f} expected")

    # keep-outs: no row and no placed cell inside a macro's halo
    keepouts = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes.items()]
    for row in design["rows"]:
        x, y, count, step = row
        row_box = (x, y, x + count * step, y + 1)
        for name, keepout in keepouts:
            if overlaps(row_box, keepout):
                failures.add("macros", f"a row at ({x / dbu:.2f}, {y / dbu:.2f}) enters the halo of {name}")
                break
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["origin"] is None:
            continue
        box = box_of(component, masters, dbu)
        if any(overlaps(box, keepout) for _, keepout in keepouts):
            intruders += 1
    if intruders:
        failures.add("macros", f"{intruders} cells lie inside macro halos")


def read_pin_order(path):
    order = {"north": [], "west": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            side, name = line.split()
            order.setdefault(side, []).append(name)
    return order


def pin_side(box, die):
    x1, y1, x2, y2 = box
    if y2 >= die[3]:
        return "north"
    if y1 <= die[1]:
        return "south"
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    return "inside"


def check_pins(design, settings, stage, failures):
    order = read_pin_order(os.path.join(ROOT, settings["pins_file"]))
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    listed = [name for names in order.values() for name in names]
    for name in sorted(set(signal_pins) - set(listed)):
        failures.add("pins", f"pin {name} is not in the pin-order file")
    for name in listed:
        if name not in signal_pins:
            failures.add("pins", f"pin {name} of the pin-order file is missing")
    for side, names in order.items():
        previous = None
        for name in names:
            pin = signal_pins.get(name)
            if not pin or not pin["ports"]:
                continue
            layer, box = pin["ports"][0]
            actual = pin_side(box, die)
            if actual != side:
                failures.add("pins", f"pin {name} is on the {actual} edge, {side} expected")
                continue
            position = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
            if previous is not None:
                ascending = side in ("north", "south")
                if (position <= previous) if ascending else (position >= previous):
                    failures.add("pins", f"pin {name} is out of order on the {side} edge")
            previous = position
    clock = signal_pins.get("clk")
    if clock and clock["ports"]:
        middle = (die[1] + die[3]) / 2
        y = (clock["ports"][0][1][1] + clock["ports"][0][1][3]) / 2
        if abs(y - middle) > 5 * design["dbu"]:
            failures.add("pins", f"clk is {abs(y - middle) / design['dbu']:.2f} um from mid-height")
    for name in ("VDD", "VSS") if stage == "placed" else ():
        ports = design["pins"].get(name, {"ports": []})["ports"]
        if len(ports) != 5 or any(layer != "TopMetal1" for layer, _ in ports):
            failures.add("pins", f"{name} has {len(ports)} pins, five on TopMetal1 expected")


def check_scan(design, masters, settings, stage, failures):
    scan_masters = set(settings["scan_masters"].split())
    flops = {name for name, component in design["components"].items() if component["master"] in scan_masters}
    by_pin = {}
    sinks = defaultdict(list)
    for net, members in design["nets"].items():
        for instance, pin in members:
            by_pin[(instance, pin)] = net
            sinks[net].append((instance, pin))
    drivers = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                if design["pins"].get(pin) is not None and not pin.startswith("scan_out"):
                    drivers[net] = ("PIN", pin)
            else:
                master = masters[design["components"][instance]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)

    def clock_root(instance):
        pin = "CLK"
        for _ in range(64):
            net = by_pin.get((instance, pin))
            if net is None or net not in drivers:
                return None
            instance, output = drivers[net]
            if instance == "PIN":
                return output
            inputs = masters[design["components"][instance]["master"]]["pins"]
            pin = "CLK" if "CLK" in inputs else "A" if "A" in inputs else None
            if pin is None:
                return None
        return None

    def follow(net):
        # next flop on a chain, through the buffers, inverter pairs and delay cells that repair added
        pending, visited = [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in sinks.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return ("PIN", pin)
                elif instance in flops and pin == "SCD":
                    return (instance, pin)
                elif pin == "A" and design["components"][instance]["master"].startswith(REPEATERS):
                    output = "Y" if "_inv_" in design["components"][instance]["master"] else "X"
                    pending.append(by_pin.get((instance, output)))
        return None

    count = int(settings["scan_chain_count"])
    limit = int(settings["scan_chain_max"])
    axi_chain = int(settings["scan_axi_chain"])
    first_hops = [follow(by_pin.get(("PIN", f"scan_in[{index}]"))) for index in range(count)]
    if not any(hop and hop[0] != "PIN" for hop in first_hops):
        if stage == "placed":
            failures.add("scan", "no chain is stitched")
        else:
            print("scan chains are not stitched yet, not checked")
        return
    seen = set()
    for index in range(count):
        chain = []
        hop = first_hops[index]
        while hop and hop[0] != "PIN" and len(chain) <= len(flops):
            if hop[0] in seen:
                failures.add("scan", f"chain {index} meets {hop[0]} twice")
                break
            chain.append(hop[0])
            seen.add(hop[0])
            hop = follow(by_pin.get((hop[0], "Q")))
        if hop != ("PIN", f"scan_out[{index}]"):
            failures.add("scan", f"chain {index} does not end at scan_out[{index}]")
        domains = {clock_root(flop) for flop in chain}
        expected = "axi_clk" if index == axi_chain else "clk"
        print(f"chain {index}: {len(chain)} flops, clocked by {', '.join(sorted(str(domain) for domain in domains))}")
        if len(chain) > limit:
            failures.add("scan", f"chain {index} holds {len(chain)} flops, at most {limit} allowed", "scan_chain_length")
        if domains != {expected}:
            failures.add("scan", f"chain {index} is clocked by {sorted(str(domain) for domain in domains)}, only {expected} expected")
    missing = len(flops - seen)
    if missing:
        failures.add("scan", f"{missing} scan flops are on no chain")


def check_layers(design, settings, failures):
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    low, _, high = settings["routing_layers"].partition("-")
    if low not in allowed or high not in allowed:
        failures.add("layers", f"routing layers {settings['routing_layers']} leave Metal1 to TopMetal1")
    used = {layer for layer in design["layers"] if layer.startswith(("Metal", "TopMetal"))}
    for layer in sorted(used - allowed):
        failures.add("layers", f"{layer} is used")


def make_cases(source, folder):
    with open(source) as handle:
        text = handle.read()
    macros = {"RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"}
    components = [line for line in section(text, "COMPONENTS").splitlines()
                  if line.strip().startswith("-") and line.split()[2] in macros]
    head = "".join(line for line in text[:text.index("COMPONENTS")].splitlines(True) if not line.startswith("#"))
    pins = re.search(r"^PINS \d+ ;.*?^END PINS\n", text, re.S | re.M).group(0)
    good = (f"# generated by scripts/check_floorplan.py --make-cases from {os.path.basename(source)}\n"
            + head + f"COMPONENTS {len(components)} ;\n" + "\n".join(components)
            + "\nEND COMPONENTS\n" + pins + "END DESIGN\n")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    # move hgt_data[0] from the north edge to the south edge
    pattern = re.compile(r"(- hgt_data\[0\] .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    bad = pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} {die.group(2)}{match.group(4)}S", good, count=1)
    if bad == good:
        sys.exit("hgt_data[0] not found in the source DEF")
    os.makedirs(folder, exist_ok=True)
    for name, body in (("floorplan_good.def", good), ("floorplan_pin_south.def", bad)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(body)
        print(f"wrote {os.path.join(folder, name)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="floorplan or placed DEF; default the placed one under RESULTS_DIR",
                        default=os.path.join(os.environ.get("RESULTS_DIR", "build/skate_spa"), "7_place_detail.def"))
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    parser.add_argument("--make-cases", metavar="FOLDER",
                        help="write a reduced good DEF and one with a pin on the wrong edge, then stop")
    args = parser.parse_args()
    if args.make_cases:
        make_cases(args.def_file, args.make_cases)
        return 0
    groups = args.only.split(",")
    for group in groups:
        if group not in GROUPS:
            sys.exit(f"unknown group {group}")
    if not os.path.exists(args.def_file):
        sys.exit(f"missing DEF {args.def_file}")

    settings = read_settings()
    lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lefs"].split()
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    failures = Failures()
    if "utilization" in groups:
        check_utilization(design, masters, settings, args.stage, failures)
    if "macros" in groups:
        check_macros(design, masters, settings, failures)
    if "pins" in groups:
        check_pins(design, settings, args.stage, failures)
    if "scan" in groups:
        check_scan(design, masters, settings, args.stage, failures)
    if "layers" in groups:
        check_layers(design, settings, failures)
    if failures.open:
        print(f"{len(failures.open)} floorplan targets open, listed in signoff/pending")
    if failures.items:
        print(f"{len(failures.items)} floorplan checks failed")
        return 1
    print(f"floorplan checks passed: {', '.join(groups)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
