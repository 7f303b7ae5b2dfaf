import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                  "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
DEFAULT_ALLOWED = "Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3"
METHOD = """\
Both files are compared cell by cell, without flattening. Every cell definition that the top cell reaches is
compared by name, its own shapes layer by layer and its instances (cell, transformation, array). The top cell's
own shapes are compared layer by layer, and its instances as two lists: placed cells, and wiring vias (cells
that hold routing layers only). Shapes and instances are compared exactly and as unordered lists, with user
properties left out. A layer differs when one of its shapes differs in the top cell or in a cell definition,
or when a differing instance holds the layer. Shape counts are those of the flattened top cell."""


class CheckError(Exception):
    pass


def kit_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip().split("@")[0]
        if name and "/" in source:
            layer, datatype = source.split("/")
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"no top cell {top_name} in {path} (top cells: {tops})")
    return layout, top


def shape_key(shape):
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    if shape.is_edge():
        return "edge " + shape.edge.to_s()
    if shape.is_edge_pair():
        return "edge_pair " + shape.edge_pair.to_s()
    if shape.is_point():
        return "point " + shape.point.to_s()
    return "other " + shape.to_s()


def instance_key(instance):
    key = (instance.cell.name, instance.cplx_trans.to_s())
    if instance.is_regular_array():
        key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
    return key


class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        self.layers = {(info.layer, info.datatype): index
                       for index in self.layout.layer_indexes()
                       for info in [self.layout.get_info(index)]}
        self.reached = {self.layout.cell(index).name: index for index in self.top.called_cells()}
        self.held_layers = {}
        self.flat_counts = {}
        self.instance_lists = {}
        self.count_cells()

    def count_cells(self):
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            instances = Counter()
            weights = Counter()
            for instance in cell.each_inst():
                instances[instance_key(instance)] += 1
                weights[instance.cell_index] += instance.size()
            counts = Counter()
            held = set()
            for pair, index in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[pair] = size
                    held.add(pair)
            for child, weight in weights.items():
                held |= self.held_layers[child]
                for pair, size in self.flat_counts[child].items():
                    counts[pair] += size * weight
            self.instance_lists[cell_index] = instances
            self.held_layers[cell_index] = held
            self.flat_counts[cell_index] = counts

    def shapes(self, cell_index, pair):
        index = self.layers.get(pair)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in self.layout.cell(cell_index).shapes(index).each())

    def cell_layers(self, name):
        return self.held_layers[self.layout.cell(name).cell_index()]


def difference(base, eco):
    return sum((base - eco).values()), sum((eco - base).values())


def layer_name(pair, kit_names):
    return kit_names.get(pair, f"{pair[0]}/{pair[1]}")


def allowed(pair, kit_names, allowed_names):
    name = layer_name(pair, kit_names)
    return bool({name, name.split(".")[0], f"{pair[0]}/{pair[1]}"} & allowed_names)


def is_wiring(side, name, routing_pairs):
    return bool(side.cell_layers(name)) and side.cell_layers(name) <= routing_pairs


def compare(base, eco, kit_names):
    causes = defaultdict(list)
    faults = []
    routing_pairs = {pair for pair, name in kit_names.items() if name.split(".")[0] in ROUTING_LAYERS}
    pairs = sorted(set(base.layers) | set(eco.layers))

    # cell definitions below the top
    for name in sorted((set(base.reached) | set(eco.reached)) - {base.top.name}):
        if name not in base.reached or name not in eco.reached:
            continue
        base_index, eco_index = base.reached[name], eco.reached[name]
        wiring = is_wiring(base, name, routing_pairs) and is_wiring(eco, name, routing_pairs)
        changed = False
        for pair in pairs:
            removed, added = difference(base.shapes(base_index, pair), eco.shapes(eco_index, pair))
            if removed or added:
                causes[pair].append(f"definition of {name} (-{removed} +{added} shapes)")
                changed = True
        base_instances, eco_instances = base.instance_lists[base_index], eco.instance_lists[eco_index]
        if base_instances != eco_instances:
            for side, instances in ((base, base_instances - eco_instances), (eco, eco_instances - base_instances)):
                for child, *_ in instances:
                    for pair in side.cell_layers(child):
                        causes[pair].append(f"instances in the definition of {name}")
            changed = True
        if changed and not wiring:
            faults.append(f"cell definition {name} differs")

    # top instances
    # The router's vias stand in the top cell as instances of via cells, so an instance whose cell holds
    # routing layers only is counted as wiring and not as a placed cell.
    base_instances = base.instance_lists[base.top.cell_index()]
    eco_instances = eco.instance_lists[eco.top.cell_index()]
    placed_changes = []
    only = Counter()
    changes = {"wiring vias": defaultdict(lambda: [0, 0]), "placed cells": defaultdict(lambda: [0, 0])}
    for column, (side, instances) in enumerate(((base, base_instances - eco_instances),
                                                (eco, eco_instances - base_instances))):
        for key, count in instances.items():
            kind = "wiring vias" if is_wiring(side, key[0], routing_pairs) else "placed cells"
            if kind == "placed cells":
                placed_changes.append(f"{key[0]} at {key[1]} only in {side.label}")
                only[side.label] += count
            for pair in side.cell_layers(key[0]):
                changes[kind][pair][column] += count
    for kind, layers in changes.items():
        for pair, (removed, added) in layers.items():
            causes[pair].append(f"{kind} (-{removed} +{added})")
    if placed_changes:
        faults.append(f"placed cells differ, {only['base']} instances only in base and {only['eco']} only in eco, "
                      f"such as {placed_changes[0]}")

    # top shapes
    for pair in pairs:
        base_shapes = base.shapes(base.top.cell_index(), pair)
        eco_shapes = eco.shapes(eco.top.cell_index(), pair)
        if base_shapes != eco_shapes:
            removed, added = difference(base_shapes, eco_shapes)
            causes[pair].insert(0, f"top shapes (-{removed} +{added})")

    return pairs, causes, placed_changes, faults


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only change.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", default=DEFAULT_ALLOWED,
                        help="layers that may differ, by kit name (Metal2), name and purpose (Metal2.drawing) "
                             "or number (10/0)")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    lines = [f"mask comparison, top cell {args.top}", f"base: {args.base}", f"eco:  {args.eco}", "", "method:",
             *("  " + line for line in METHOD.splitlines()), ""]
    allowed_names = {name.strip() for name in args.allow.split(",") if name.strip()}
    lines.append("layers allowed to differ: " + ", ".join(sorted(allowed_names)))

    try:
        if not allowed_names:
            raise CheckError("the allowed set is empty")
        kit_names = kit_layer_names(args.layer_properties)
        base = Side("base", args.base, args.top)
        eco = Side("eco", args.eco, args.top)
        if base.layout.dbu != eco.layout.dbu:
            raise CheckError(f"database units differ: {base.layout.dbu} um in base, {eco.layout.dbu} um in eco")
        pairs, causes, placed_changes, faults = compare(base, eco, kit_names)
    except CheckError as error:
        lines += ["", f"verdict: FAIL, {error}"]
        write_report(args.output, lines)
        print(f"FAIL mask_layers: {error}")
        return 1

    for side in (base, eco):
        top_instances = side.instance_lists[side.top.cell_index()]
        lines.append(f"{side.label}: {len(side.reached)} cells below the top, "
                     f"{sum(top_instances.values())} top instances, database unit {side.layout.dbu} um")

    base_counts = base.flat_counts[base.top.cell_index()]
    eco_counts = eco.flat_counts[eco.top.cell_index()]
    lines += ["", f"{'layer':<24} {'gds':>7} {'base shapes':>13} {'eco shapes':>13}  result"]
    for pair in pairs:
        if not base_counts[pair] and not eco_counts[pair]:
            continue
        result = "differs" if causes[pair] else "same"
        lines.append(f"{layer_name(pair, kit_names):<24} {f'{pair[0]}/{pair[1]}':>7} "
                     f"{base_counts[pair]:>13} {eco_counts[pair]:>13}  {result}")

    differing = [pair for pair in pairs if causes[pair]]
    lines += ["", "differing layers: " + (", ".join(layer_name(pair, kit_names) for pair in differing) or "none")]
    for pair in differing:
        state = "allowed" if allowed(pair, kit_names, allowed_names) else "NOT ALLOWED"
        lines.append(f"  {layer_name(pair, kit_names)} ({pair[0]}/{pair[1]}), {state}: {'; '.join(causes[pair][:4])}"
                     + (f"; and {len(causes[pair]) - 4} more" if len(causes[pair]) > 4 else ""))
        if state != "allowed":
            faults.append(f"layer {layer_name(pair, kit_names)} ({pair[0]}/{pair[1]}) differs and is not allowed")

    lines += ["", "placed cells: " + ("differ" if placed_changes else "same")]
    lines += [f"  {entry}" for entry in placed_changes[:20]]
    lines.append(f"run time {time.monotonic() - start:.1f} s")
    verdict = "FAIL, " + "; ".join(faults) if faults else \
        "PASS, " + (f"{counted(differing)}, all allowed" if differing else "the layouts are the same")
    lines += ["", f"verdict: {verdict}"]
    write_report(args.output, lines)

    for fault in faults:
        print(f"FAIL mask_layers: {fault}")
    print(f"{args.output}: {counted(differing)}"
          + (f" ({', '.join(layer_name(pair, kit_names) for pair in differing)})" if differing else "")
          + f", verdict {verdict.split(',')[0]}")
    return 1 if faults else 0


def counted(differing):
    return "1 layer differs" if len(differing) == 1 else f"{len(differing)} layers differ"


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
