#!/usr/bin/env python3
"""Table of the block's signal pins from the routed DEF: edge, layer, centre and width, in the order of the
pin-order file."""

import argparse
import csv
import re
import sys

# (x, y) of a point under each DEF orientation, about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(def_path):
    """Die box and signal pins (name, direction, layer, box) of a DEF, in um."""
    dbu = die = None
    pins = []
    statement = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                statement += words
                if words[-1] == ";":
                    pins.append(statement)
                    statement = []
    if dbu is None or die is None or not pins:
        raise ValueError(f"{def_path}: no units, die area or pins")
    table = []
    for words in pins:
        text = " ".join(words)
        name = words[1]
        use = re.search(r"\+ USE (\w+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not (direction and layer and place):
            raise ValueError(f"{def_path}: cannot read pin {name}")
        if text.count("+ LAYER") > 1 or text.count("+ PORT") > 1:
            raise ValueError(f"{def_path}: pin {name} has more than one shape")
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
        origin = (int(place.group(1)), int(place.group(2)))
        xs = sorted(origin[0] + x for x, _ in corners)
        ys = sorted(origin[1] + y for _, y in corners)
        table.append((name, direction.group(1).lower(), layer.group(1),
                      (xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu)))
    return [value / dbu for value in die], table


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= 0.001 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="the pin-order file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pin table: {error}")
        return 1
    order = {}
    for line in open(args.pins):
        words = line.split()
        if len(words) == 2 and not words[0].startswith("#"):
            order[words[1]] = (words[0], sum(1 for edge, _ in order.values() if edge == words[0]))

    failures = []
    rows = []
    for name, direction, layer, box in pins:
        edge = edge_of(box, die)
        if edge is None:
            failures.append(f"{name} touches no edge")
        elif name not in order:
            failures.append(f"{name} is not in the pin-order file")
        elif order[name][0] != edge:
            failures.append(f"{name} is on the {edge} edge, the pin-order file puts it on the {order[name][0]}")
        along = box[2] - box[0] if edge in ("north", "south") else box[3] - box[1]
        across = box[3] - box[1] if edge in ("north", "south") else box[2] - box[0]
        rows.append((edge or "", order.get(name, ("", ""))[1], name, direction, layer,
                     f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}", f"{along:.3f}", f"{across:.3f}"))
    absent = sorted(set(order) - {row[2] for row in rows})
    if absent:
        failures.append(f"{len(absent)} pins of the pin-order file are not in the DEF, first {absent[0]}")
    for failure in failures:
        print(f"FAIL pin table: {failure}")
    if failures:
        return 1

    rows.sort(key=lambda row: (row[0], row[1]))
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("edge", "order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um"))
        writer.writerows(rows)
    print(f"pin table: {len(rows)} signal pins, "
          + ", ".join(f"{sum(1 for row in rows if row[0] == edge)} {edge}" for edge in ("north", "west", "east", "south")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
