"""Stream a routed DEF to GDS and put the kit's cell and macro layouts in place of their LEF views.

Run with the Python that carries the klayout module:

    $PYTHON_EXE scripts/merge_gds.py --def final.def --map sg13g2.map --lef TECH.lef ... --gds CELLS.gds ... -o final.gds
"""

import argparse
import sys

import klayout.db as db

# gds layers of the routing layers, and the datatypes of drawing, pins and pin labels
ROUTING_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
LABEL = 25


def read_def(path, map_file, lef_files):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = True
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_pin_names = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_fills = True
    layout.read(path, options)
    return layout


def place_cell_layouts(layout, gds_files):
    """Replace each abstract cell by the cell of the same name from the kit's GDS files."""
    wanted = {cell.name: cell for cell in layout.each_cell()}
    replaced = set()
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        for source_cell in source.each_cell():
            name = source_cell.name
            if name not in wanted or name in replaced:
                continue
            target = wanted[name]
            target.clear()
            target.copy_tree(source_cell)
            replaced.add(name)
    return replaced


def copy_pins(layout, top):
    """Every pin shape of the top also on the pin datatype, with its label on the label datatype."""
    copied = 0
    for number in ROUTING_LAYERS.values():
        drawing = layout.find_layer(number, DRAWING)
        pin = layout.layer(number, PIN)
        label = layout.layer(number, LABEL)
        if drawing is None:
            continue
        texts = [shape for shape in top.shapes(label).each() if shape.is_text()]
        pins = top.shapes(pin)
        known = {shape.bbox().to_s() for shape in pins.each()}
        for text in texts:
            point = db.Point(text.text_pos.x, text.text_pos.y)
            for shape in top.shapes(drawing).each_touching(db.Box(point, point)):
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    if shape.bbox().to_s() not in known:
                        pins.insert(shape.polygon if not shape.is_box() else shape.box)
                        known.add(shape.bbox().to_s())
                        copied += 1
                    break
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.map, args.lef)
    tops = [cell for cell in layout.top_cells()]
    top = layout.cell(args.top) if args.top else tops[0]
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = place_cell_layouts(layout, args.gds)
    copied = copy_pins(layout, top)

    # cells of the kit without a layout would leave holes in the GDS
    missing = sorted(name for name in used - replaced if name.startswith(("sg13g2_", "RM_IHPSG13_")))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")

    # no dates in the library, so that the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: top {top.name}, {len(replaced)} cell layouts placed, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
