#!/usr/bin/env python3
"""Choose the sites of the spare cell groups, so that every logic cell has a group within the radius.

The input lists the logic cells' centers ("cell X Y"), the rows ("row X0 Y0 X1 Y1") and the areas that
no group may take ("avoid X0 Y0 X1 Y1"), all in microns. Every point of every row is covered, and the
cells weigh the choice. A site is the lower left corner of two stacked rows of the given width. Sites
are chosen greedily, each covering the most cells and row points not yet covered.
"""

import argparse
import heapq
import math
import sys
from collections import defaultdict

BIN = 20.0


def read_layout(path):
    cells, rows, avoid = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] == "cell" and len(values) == 2:
                cells.append(values)
            elif fields[0] == "row" and len(values) == 4:
                rows.append(values)
            elif fields[0] == "avoid" and len(values) == 4:
                avoid.append(values)
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells or not rows:
        sys.exit(f"{path}: no cells or no rows")
    return cells, rows, avoid


def nearest_row_point(x, y, rows):
    best, point = None, (x, y)
    for x0, y0, x1, y1 in rows:
        px, py = min(max(x, x0), x1), min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if distance == 0:
            return (x, y)
        if best is None or distance < best:
            best, point = distance, (px, py)
    return point


def candidate_sites(rows, avoid, width, step, row_step):
    """Lower left corners where two stacked rows hold the group, every step along a row."""
    by_bottom = defaultdict(list)
    for x0, y0, x1, y1 in rows:
        by_bottom[round(y0, 3)].append((x0, x1, y1))
    bottoms = sorted(by_bottom)
    sites = []
    for index, bottom in enumerate(bottoms):
        if index % row_step:
            continue
        for x0, x1, top in by_bottom[bottom]:
            upper = by_bottom.get(round(top, 3), [])
            x = x0 + step / 2
            while x + width <= x1:
                inside_upper = any(u0 <= x and x + width <= u1 for u0, u1, _ in upper)
                box = (x, bottom, x + width, top + (top - bottom))
                blocked = any(box[0] < a2 and a0 < box[2] and box[1] < b2 and b0 < box[3]
                              for a0, b0, a2, b2 in avoid)
                if inside_upper and not blocked:
                    sites.append((x, bottom, x + width / 2, top))
                x += step
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="cells, rows and areas to avoid")
    parser.add_argument("sites", help="chosen sites, one 'X Y' a line")
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a cell to its group, um")
    parser.add_argument("--width", type=float, required=True, help="width that a group takes in each row, um")
    parser.add_argument("--spacing", type=float, default=100.0, help="least distance between two groups, um")
    args = parser.parse_args()

    cells, rows, avoid = read_layout(args.layout)
    # cells that global placement left over a macro are taken at the nearest row, where they will be legalized
    cells = [nearest_row_point(x, y, rows) for x, y in cells]
    # the cells still move in incremental placement and legalization, so every row is covered, not only
    # the places that hold cells now
    for x0, y0, x1, y1 in rows:
        x = x0
        while x < x1:
            cells.append((x, (y0 + y1) / 2))
            x += BIN / 2
    sites = candidate_sites(rows, avoid, args.width, 20.0, 4)
    if not sites:
        sys.exit("no row pair holds a group")

    # cells by bin, each bin counted as covered only when all of it lies within the radius
    bins = defaultdict(int)
    for x, y in cells:
        bins[(int(x // BIN), int(y // BIN))] += 1
    reach = args.radius - BIN * math.sqrt(2) / 2
    span = int(math.ceil(args.radius / BIN)) + 1

    def covered(site):
        cx, cy = site[2], site[3]
        bx, by = int(cx // BIN), int(cy // BIN)
        found = []
        for ix in range(bx - span, bx + span + 1):
            for iy in range(by - span, by + span + 1):
                if (ix, iy) in bins and math.hypot((ix + 0.5) * BIN - cx, (iy + 0.5) * BIN - cy) <= reach:
                    found.append((ix, iy))
        return found

    cover = {index: covered(site) for index, site in enumerate(sites)}
    left = dict(bins)
    chosen = []
    removed = set()
    # gains only fall as cells are covered, so a stale gain that still leads is the best
    heap = [(-sum(bins[key] for key in found), index) for index, found in cover.items() if found]
    heapq.heapify(heap)
    while left and heap:
        _, index = heapq.heappop(heap)
        if index in removed:
            continue
        gain = sum(left.get(key, 0) for key in cover[index])
        if gain == 0:
            continue
        if heap and -heap[0][0] > gain:
            heapq.heappush(heap, (-gain, index))
            continue
        site = sites[index]
        chosen.append(site)
        for key in cover[index]:
            left.pop(key, None)
        for other_index, other in enumerate(sites):
            if math.hypot(other[2] - site[2], other[3] - site[3]) < args.spacing:
                removed.add(other_index)
    if left:
        sys.exit(f"{sum(left.values())} cells are farther than {reach:.1f} um from every site")

    with open(args.sites, "w") as handle:
        for x, y, _, _ in chosen:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"{len(chosen)} spare groups cover {len(cells)} cells within {args.radius:.0f} um "
          f"({len(sites)} sites were open)")


if __name__ == "__main__":
    main()
