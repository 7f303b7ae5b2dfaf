import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

NAME_PROPERTY = 1
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
DIMMED_COLORS = {"Metal1": 0x4a4a60, "Metal2": 0x5a4a4a, "Metal3": 0x4a5a4a, "Metal4": 0x5a5a3a}
SPARE_COLOR = 0xff8c1a
NET_COLOR = 0x33d6ff
OUTLINE_COLOR = 0x707070
TEXT_COLOR = 0xffffff
BACKGROUND_COLOR = 0x000000


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_list(path):
    spares, nets = [], []
    try:
        with open(path) as stream:
            rows = stream.readlines()
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    for number, row in enumerate(rows, 1):
        words = row.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("spare", "net"):
            raise PictureError(f"{path}:{number}: expected 'spare INSTANCE' or 'net NETNAME', got '{row.strip()}'")
        (spares if words[0] == "spare" else nets).append(plain(words[1]))
    if not spares and not nets:
        raise PictureError(f"{path} lists no instance and no net")
    return spares, nets


def read_def(path, lef_files):
    for lef in lef_files:
        if not os.path.isfile(lef):
            raise PictureError(f"cannot read {lef}")
    if not os.path.isfile(path):
        raise PictureError(f"cannot read {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = True
    config.produce_net_names = True
    config.net_property_name = NAME_PROPERTY
    config.produce_inst_names = True
    config.instance_property_name = NAME_PROPERTY
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    try:
        layout.read(path, options)
    except Exception as error:
        raise PictureError(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout, layout.top_cell()


def find_instances(layout, top, names):
    wanted = set(names)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    boxes = {}
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is not None and plain(str(name)) in wanted:
            box = instance.bbox(outline) if outline is not None else db.Box()
            boxes[plain(str(name))] = box if not box.empty() else instance.bbox()
    return boxes


def find_wires(layout, top, names):
    wanted = set(names)
    wires = {}
    for name in SIGNAL_LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(NAME_PROPERTY)
            if net is not None and plain(str(net)) in wanted:
                wires.setdefault(plain(str(net)), []).append(shape.polygon)
    return wires


def add_layer(view, layout, index, color, fill, dither, width=1, visible=True):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.name = layout.get_info(index).name or layout.get_info(index).to_s()
    node.fill_color = color
    node.frame_color = color
    node.fill_brightness = fill
    node.dither_pattern = dither
    node.width = width
    node.visible = visible
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Draw the region of an eco's spare cells and nets from a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", required=True, help="lines 'spare INSTANCE' and 'net NETNAME'")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=15.0, help="margin around the region in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        spares, nets = read_list(args.list)
        layout, top = read_def(args.def_file, args.lef)
        instance_boxes = find_instances(layout, top, spares)
        wires = find_wires(layout, top, nets)
        missing = [f"instance {name}" for name in spares if name not in instance_boxes]
        missing += [f"net {name}" for name in nets if name not in wires]
        if missing:
            raise PictureError(f"{len(missing)} names have no placement or wiring in {args.def_file}, "
                               f"such as {missing[0]}")
    except PictureError as error:
        print(f"FAIL eco_picture: {error}")
        return 1

    # highlight layers
    dbu = layout.dbu
    spare_layer = layout.layer(db.LayerInfo("eco_spares"))
    net_layer = layout.layer(db.LayerInfo("eco_nets"))
    band_layer = layout.layer(db.LayerInfo("eco_legend_band"))
    text_layer = layout.layer(db.LayerInfo("eco_legend"))
    region = db.Box()
    for box in instance_boxes.values():
        top.shapes(spare_layer).insert(box)
        region += box
    for polygons in wires.values():
        for polygon in polygons:
            top.shapes(net_layer).insert(polygon)
            region += polygon.bbox()
    region = region.enlarged(int(args.margin / dbu), int(args.margin / dbu))
    if region.height() > 1.5 * region.width():
        region = region.enlarged(int((region.height() / 1.5 - region.width()) / 2), 0)

    # the legend sits in a band of 40 pixels above the region
    pixel = region.width() / args.width
    band = int(40 * pixel)
    legend = [f"{top.name}: eco region ({region.left * dbu:.1f}, {region.bottom * dbu:.1f}) to "
              f"({region.right * dbu:.1f}, {region.top * dbu:.1f}) um",
              f"orange: {len(instance_boxes)} spare cells   blue: {len(wires)} nets   grey: other cells and wiring"]
    for row, text in enumerate(legend):
        position = db.Point(region.left + int(8 * pixel), region.top + band - int((12 + 16 * row) * pixel))
        label = db.Text(text, db.Trans(position))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    top.shapes(band_layer).insert(db.Box(region.left, region.top, region.right, region.top + band))
    target = db.DBox(region.left * dbu, region.bottom * dbu, region.right * dbu, (region.top + band) * dbu)

    # dimmed cells and wiring under the highlights
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND_COLOR:06x}")
    view.show_layout(layout, False)
    view.clear_layers()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is not None:
        add_layer(view, layout, outline, OUTLINE_COLOR, 0, 1)
    for name in SIGNAL_LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        if index is not None:
            add_layer(view, layout, index, DIMMED_COLORS[name], -40, 2)
    add_layer(view, layout, net_layer, NET_COLOR, 0, 0, width=2)
    add_layer(view, layout, spare_layer, SPARE_COLOR, 0, 4, width=2)
    add_layer(view, layout, band_layer, BACKGROUND_COLOR, 0, 0)
    add_layer(view, layout, text_layer, TEXT_COLOR, 0, 0)
    view.max_hier()

    height = max(1, round(args.width * target.height() / target.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, target, False)
    print(f"{args.output}: {args.width} x {height} pixels, {len(instance_boxes)} spare cells and {len(wires)} nets, "
          f"region {target.width():.1f} x {target.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
