#!/usr/bin/env python3
"""Current map of the supply grid, from sign-off's drop analysis: tap currents, horizontal current by layer
across chosen columns, the worst Metal1 rail of each net with its via stacks, and a picture of the core."""

import argparse
import os
import re
import struct
import sys
import tomllib
import zlib
from collections import defaultdict

from supply_em import DERATE, SCALE, read_currents, read_grid, read_limits, segment_densities

PIXEL = 2.0
STACK_LAYERS = (("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5"),
                ("Metal5", "TopMetal1"))


def read_macros(def_path, lefs):
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    macros = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)",
                                                 text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    return die, macros


def bands(macros, low, high):
    """Macro rows, numbered from the north as the floorplan does, and the bands between them."""
    spans = sorted((macro[2], macro[4]) for macro in macros)
    merged = []
    for bottom, top in spans:
        if merged and bottom <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], top)
        else:
            merged.append([bottom, top])
    count = len(merged)
    result = []
    edge = low
    for number, (bottom, top) in enumerate(merged):
        row = count - number
        result.append((f"south of row {row}" if number == 0 else f"rows {row + 1} to {row}", edge, bottom))
        result.append((f"row {row}", bottom, top))
        edge = top
    result.append(("north of row 1", edge, high))
    return [band for band in result if band[2] > band[1]]


def band_power(ir_dir, net, def_path, bands):
    """Instance power by band, from the drop script's power list and the DEF's placements."""
    script = os.path.join(ir_dir, f"{net}.tcl")
    if not os.path.exists(script):
        return None
    match = re.search(r"set ::so::watts \[list (.*?)\]\s*$", open(script).read(), re.M)
    if not match:
        sys.exit(f"FAIL grid map: {script} has no power list")
    words = re.findall(r'"([^"]*)"', match.group(1))
    # names are compared without their escapes, as the drop script does
    watts = dict(zip((word.replace("\\", "") for word in words[0::2]), (float(value) for value in words[1::2])))
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    power = defaultdict(float)
    for name, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text, re.M):
        name = name.replace("\\", "")
        if name in watts:
            for band, low, high in bands:
                if low <= int(y) / dbu < high:
                    power[band] += watts[name] * 1000.0
    return power


def tap_currents(rows, sources):
    """Current out of each source: every segment from a node of the source's layer inside its box to a node
    that is not, the vias down from it included."""
    currents = []
    for layer, x, y in sources:
        box = (x - 5.0, y - 5.0, x + 5.0, y + 5.0)
        current = 0.0
        for row in rows:
            first = row[0] == layer and box[0] <= row[1] <= box[2] and box[1] <= row[2] <= box[3]
            second = row[3] == layer and box[0] <= row[4] <= box[2] and box[1] <= row[5] <= box[3]
            if first != second:
                current += abs(row[6]) * 1000.0
        currents.append((x, y, current))
    return currents


def horizontal_current(rows, x, low, high):
    by_layer = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        # the solver joins the nodes of overlapping shapes at a slant, so a piece counts as horizontal
        # when it runs further in x than in y
        if (layer0 == layer1 and abs(x1 - x0) > abs(y1 - y0) and low <= (y0 + y1) / 2 < high
                and min(x0, x1) <= x < max(x0, x1)):
            by_layer[layer0] += abs(amperes) * 1000.0
    return by_layer


def rail_report(rows, densities, net, width, out):
    worst = max((item for item in densities if item[0] == "Metal1"), key=lambda item: item[5])
    y = worst[2]
    centre = worst[1]
    out.append(f"{net}: worst Metal1 rail at y {y:.2f}, {worst[5]:.3f} mA/um at {SCALE} times at x {centre:.2f}")
    rail = sorted((min(row[1], row[4]), max(row[1], row[4]), abs(row[6]) * 1000.0) for row in rows
                  if row[0] == row[3] == "Metal1" and row[2] == row[5] == y and abs(min(row[1], row[4]) - centre) < width)
    # the cuts of one stack lie within a few um of its strap's centre
    cuts = sorted((row[1], (row[0], row[3]), abs(row[6]) * 1000.0) for row in rows
                  if (row[0], row[3]) in STACK_LAYERS and row[2] == y and abs(row[1] - centre) < width)
    stacks = []
    for x, pair, current in cuts:
        if not stacks or x - stacks[-1][1] > 5.0:
            stacks.append([x, x, defaultdict(float)])
        stacks[-1][1] = x
        stacks[-1][2][pair] += current
    columns = [(first + last) / 2 for first, last, _ in stacks]
    edges = [centre - width] + [(a + b) / 2 for a, b in zip(columns, columns[1:])] + [centre + width]
    out.append("  rail pieces between adjacent via stacks (largest current in the piece, mA at 1x)")
    for start, end in zip(edges, edges[1:]):
        values = [current for x0, x1, current in rail if start <= x0 < end]
        if values:
            out.append(f"    x {start:8.1f} to {end:8.1f}  {max(values):6.3f} mA")
    out.append("  via stacks on the rail, current per cut layer (mA at 1x): Via1 Via2 Via3 Via4 TopVia1")
    for column, (first, last, currents) in zip(columns, stacks):
        values = "  ".join(f"{currents[pair]:6.3f}" for pair in STACK_LAYERS)
        out.append(f"    x {column:8.1f}  {values}")


def colour(utilization):
    stops = ((0.0, (20, 20, 90)), (0.3, (0, 120, 200)), (0.6, (0, 190, 90)), (0.8, (240, 220, 0)),
             (1.0, (240, 30, 0)))
    if utilization > 1.0:
        return (255, 0, 255)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if utilization <= high:
            share = (utilization - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, die, macros, panels, limits):
    width = int(die[2] / PIXEL) + 1
    panel = int(die[3] / PIXEL) + 1
    gap = 12
    scale_height = 16
    height = len(panels) * (panel + gap) + scale_height
    pixels = bytearray(width * height * 3)
    for number, densities in enumerate(panels):
        top = number * (panel + gap)
        level = defaultdict(float)
        for layer, x0, y0, x1, y1, density, size in densities:
            utilization = density / (DERATE * limits[layer])
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / PIXEL))
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                key = (int(x / PIXEL), int(y / PIXEL))
                level[key] = max(level[key], utilization)
        # pieces above half their limit are drawn three pixels wide, so that they show at full size
        for (x, y), utilization in list(level.items()):
            if utilization >= 0.5:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        if level.get((x + dx, y + dy), 0.0) < utilization:
                            level[(x + dx, y + dy)] = utilization
        for name, x0, y0, x1, y1 in macros:
            for x in range(int(x0 / PIXEL), int(x1 / PIXEL) + 1):
                for y in (int(y0 / PIXEL), int(y1 / PIXEL)):
                    level.setdefault((x, y), -1.0)
            for y in range(int(y0 / PIXEL), int(y1 / PIXEL) + 1):
                for x in (int(x0 / PIXEL), int(x1 / PIXEL)):
                    level.setdefault((x, y), -1.0)
        for (x, y), utilization in level.items():
            if 0 <= x < width and 0 <= y < panel:
                row = top + panel - 1 - y
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = \
                    bytes((110, 110, 110) if utilization < 0 else colour(utilization))
    for x in range(width):
        value = 1.2 * x / (width - 1)
        for row in range(height - scale_height + 4, height):
            pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour(value))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="sign-off's drop folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--limits", required=True, help="the limits file with the power sources")
    parser.add_argument("--columns", default="", help="x positions of the horizontal-current cuts, in um")
    parser.add_argument("--picture", help="PNG of each net's largest share of its derated limit")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    limits = read_limits(args.tech_lef)
    sources = tomllib.load(open(args.limits, "rb"))["power"]["sources"]
    die, macros = read_macros(args.def_file, args.macro_lef)
    out = [f"Current map at 1x the current of {args.ir_dir}; densities at {SCALE} times, against {DERATE} of "
           "the LEF's DC limit"]
    panels = []
    for net in ("VDD", "VSS"):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if not os.path.exists(path):
            sys.exit(f"FAIL grid map: missing {path}")
        try:
            rows = read_currents(path)
            wires, placed, vias = read_grid(args.def_file, net)
        except (ValueError, StopIteration) as error:
            sys.exit(f"FAIL grid map: {error}")
        unmatched = {"wire": 0, "via": 0}
        densities = list(segment_densities(rows, wires, placed, vias, unmatched))
        if not densities:
            sys.exit(f"FAIL grid map: no segment of {path} lies on the grid of {args.def_file}")
        panels.append(densities)

        out.append("")
        log = open(os.path.join(args.ir_dir, f"{net}.log")).read() if os.path.exists(
            os.path.join(args.ir_dir, f"{net}.log")) else ""
        power = re.search(r"Total power\s*:\s*(\S+)", log)
        # the ground net's log gives 0 V, so both take the supply net's voltage
        supply = os.path.join(args.ir_dir, "VDD.log")
        volts = re.search(r"Supply voltage\s*:\s*(\S+)", open(supply).read()) if os.path.exists(supply) else None
        if not power or not volts:
            sys.exit(f"FAIL grid map: {args.ir_dir}/{net}.log gives no total power and supply voltage")
        total = float(power.group(1)) / float(volts.group(1)) * 1000.0
        taps = tap_currents(rows, [(layer, x, y) for layer, x, y in sources[net]])
        out.append(f"{net}: {float(power.group(1)) * 1000.0:.2f} mW, {total:.2f} mA; taps (mA): "
                   + ", ".join(f"({x:.0f}, {y:.0f}) {current:.2f}" for x, y, current in taps)
                   + f"; sum {sum(tap[2] for tap in taps):.2f}")
        worst = {}
        for item in densities:
            if item[0] not in worst or item[5] > worst[item[0]][5]:
                worst[item[0]] = item
        for layer in sorted(worst):
            item = worst[layer]
            out.append(f"  {layer:10s} worst {item[5]:7.4f} ({item[5] / (DERATE * limits[layer]):5.2f} of the derated "
                       f"limit) at ({item[1]:.2f}, {item[2]:.2f})")
        rail_report(rows, densities, net, 150.0, out)
        if macros and net == "VDD":
            power = band_power(args.ir_dir, net, args.def_file, bands(macros, die[1], die[3]))
            if power is not None:
                out.append("  instance power by band (mW), as the drop check spreads it")
                for band, low, high in bands(macros, die[1], die[3]):
                    out.append(f"    {band:15s} y {low:7.1f}-{high:7.1f}  {power[band]:7.2f}")
        if args.columns and macros:
            out.append("  columns at x " + ", ".join(args.columns.split(",")) + " um")
            out.append(f"  horizontal current across each column by band, mA at 1x (Metal1 / Metal5)")
            for band, low, high in bands(macros, die[1], die[3]):
                values = []
                for x in (float(value) for value in args.columns.split(",")):
                    layers = horizontal_current(rows, x, low, high)
                    values.append(f"{layers['Metal1']:5.2f}/{layers['Metal5']:5.2f}")
                out.append(f"    {band:15s} y {low:7.1f}-{high:7.1f}  " + "   ".join(values))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    if args.picture:
        picture(args.picture, die, macros, panels, limits)


if __name__ == "__main__":
    main()
