#!/usr/bin/env python3
"""Hold the supply grid's wires and vias to 60% of the technology LEF's DC current density at 1.25 times
the peak workload's current, from sign-off's segment currents."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_pending

SCALE = 1.25
DERATE = 0.6
BUCKET = 10.0
TOLERANCE = 0.005
# the columns that OpenROAD's drop analysis writes a segment, with the current in amperes
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


def read_limits(tech_lef):
    """DC current density a layer: mA/um for metals, mA a cut for vias."""
    limits = {}
    layer = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if len(words) > 1 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif len(words) > 1 and words[0] == "END" and words[1] == layer:
            layer = None
    return limits


def points_of(part, dbu):
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
    return points


def read_grid(def_path, net):
    """Wire rectangles and via placements of one supply net, in um."""
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    vias = {}
    body = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (body.group(1).split(";") if body else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "LAYERS" not in words:
            continue
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        rows = columns = 1
        if "ROWCOL" in words:
            rows, columns = (int(words[words.index("ROWCOL") + offset]) for offset in (1, 2))
        size = spacing = (0, 0)
        if "CUTSIZE" in words:
            size = tuple(int(words[words.index("CUTSIZE") + offset]) / dbu for offset in (1, 2))
        if "CUTSPACING" in words:
            spacing = tuple(int(words[words.index("CUTSPACING") + offset]) / dbu for offset in (1, 2))
        extent = (columns * size[0] + (columns - 1) * spacing[0], rows * size[1] + (rows - 1) * spacing[1])
        enclosure = [int(value) / dbu for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]] \
            if "ENCLOSURE" in words else [0.0] * 4
        pads = {layers[0]: (extent[0] + 2 * enclosure[0], extent[1] + 2 * enclosure[1]),
                layers[2]: (extent[0] + 2 * enclosure[2], extent[1] + 2 * enclosure[3])}
        vias[words[1]] = {"cut": layers[1], "metals": frozenset((layers[0], layers[2])),
                          "cuts": rows * columns, "extent": extent, "pads": pads}

    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    match = re.search(rf"^\s*- {re.escape(net)} (.*?);\s*$", body.group(1), re.S | re.M) if body else None
    if not match:
        raise ValueError(f"{def_path} has no special net {net}")
    wires = []
    placed = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(1))[1:]:
        words = part.split()
        layer, width = words[0], int(words[1]) / dbu
        points = points_of(part, dbu)
        via = re.search(r"\)\s*(\S+)\s*$", part.split("+ USE")[0].strip())
        if via and via.group(1) in vias:
            name, (x, y) = via.group(1), points[-1]
            placed.append((name, x, y))
            # the landing pads of a via stack carry current sideways too
            for metal, (width_x, width_y) in vias[name]["pads"].items():
                wires.append((metal, x - width_x / 2, y - width_y / 2, x + width_x / 2, y + width_y / 2,
                              min(width_x, width_y)))
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if width > 0:
                wires.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                               width))
    return wires, placed, vias


def buckets(x0, y0, x1, y1):
    for column in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for row in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            yield column, row


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_currents(path):
    """Rows of (layer0, x0, y0, layer1, x1, y1, amperes); any line that cannot be read is an error."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ValueError(f"{path}: header lacks {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(reader, start=2):
            if not line:
                continue
            try:
                fields = [line[position].strip() for position in index]
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read '{','.join(line)}'")
            if not fields[0] or not fields[3]:
                raise ValueError(f"{path}:{number}: segment without a layer")
    return rows


def segment_densities(rows, wires, placed, vias, unmatched):
    """Each grid segment's layer, end points and current density at SCALE: mA/um on a wire, mA a cut on a via."""
    wire_index = defaultdict(list)
    for wire in wires:
        for key in buckets(*wire[1:5]):
            wire_index[(wire[0], key)].append(wire)
    via_index = defaultdict(list)
    for number, (name, x, y) in enumerate(placed):
        width, height = vias[name]["extent"]
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        for key in buckets(*box):
            via_index[(vias[name]["metals"], key)].append((number, box))

    via_current = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamperes = abs(amperes) * 1000.0 * SCALE
        key = (int(min(x0, x1) // BUCKET), int(min(y0, y1) // BUCKET))
        if layer0 == layer1:
            widths = [wire[5] for wire in wire_index[(layer0, key)]
                      if inside(wire[1:5], x0, y0) and inside(wire[1:5], x1, y1)]
            if not widths:
                unmatched["wire"] += 1
                continue
            # overlapping shapes of one layer are one piece of metal, at least as wide as the widest
            yield layer0, x0, y0, x1, y1, milliamperes / max(widths), max(widths)
        else:
            metals = frozenset((layer0, layer1))
            found = [number for number, box in via_index[(metals, key)] if inside(box, x0, y0) and inside(box, x1, y1)]
            if not found:
                unmatched["via"] += 1
                continue
            via_current[found[0]] += milliamperes

    for number, milliamperes in via_current.items():
        name, x, y = placed[number]
        yield vias[name]["cut"], x, y, x, y, milliamperes / vias[name]["cuts"], vias[name]["cuts"]


def check_net(rows, wires, placed, vias):
    worst = {}
    unmatched = {"wire": 0, "via": 0}
    for layer, x0, y0, x1, y1, density, size in segment_densities(rows, wires, placed, vias, unmatched):
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, x0, y0, size)
    return worst, unmatched


def main():
    global SCALE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of sign-off's drop check")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF with the supply grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.25,
                        help="factor on the drop check's currents, 1.25 by default; 1.25 times another power over the checked one gives that power's figures")
    args = parser.parse_args()
    SCALE = args.scale

    pending = read_pending()
    limits = read_limits(args.tech_lef)
    misses = 0
    opened = 0
    for path in args.currents:
        net = os.path.basename(path).split(".")[0]
        if not os.path.exists(path):
            sys.exit(f"FAIL supply_em: missing {path}")
        if not os.path.exists(args.def_file):
            sys.exit(f"FAIL supply_em: missing {args.def_file}")
        try:
            rows = read_currents(path)
            wires, placed, vias = read_grid(args.def_file, net)
        except (ValueError, StopIteration) as error:
            sys.exit(f"FAIL supply_em: {error}")
        if not rows:
            sys.exit(f"FAIL supply_em: {path} holds no segment")
        worst, unmatched = check_net(rows, wires, placed, vias)
        if not worst:
            sys.exit(f"FAIL supply_em: no segment of {path} lies on a wire or via of {net} in {args.def_file}")

        print(f"{net}: {len(rows)} segments at {SCALE} times the current; "
              f"{unmatched['wire']} wire and {unmatched['via']} via segments lie on no grid shape of the DEF "
              "(cell and macro pins) and are not judged")
        cut_layers = {via["cut"] for via in vias.values()}
        for layer in sorted(worst):
            density, x, y, size = worst[layer]
            if layer not in limits:
                sys.exit(f"FAIL supply_em: the technology LEF gives no DC current density for {layer}")
            limit = DERATE * limits[layer]
            unit, where = ("mA a cut", f"{size} cuts") if layer in cut_layers else ("mA/um", f"{size:.2f} um wide")
            print(f"  {layer:10s} worst {density:8.4f} {unit} against {limit:.3f}, {where}, at ({x:.2f}, {y:.2f})")
            if density > limit:
                message = f"{net} {layer} carries {density:.4f} {unit} at ({x:.2f}, {y:.2f}), over {limit:.3f}"
                if "supply_em" in pending:
                    print(f"OPEN supply_em: {message} (pending supply_em)")
                    opened += 1
                else:
                    print(f"FAIL supply_em: {message}")
                    misses += 1
    if misses:
        print(f"supply electromigration: {misses} layers over the limit")
        return 1
    if opened:
        print(f"supply electromigration: {opened} layers over the limit, open in signoff/pending")
        return 0
    print("supply electromigration passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
