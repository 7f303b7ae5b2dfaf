import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from mask_layers import kit_layer_names  # noqa: E402

TOP = "skate_spa"
SITE = 480
ROW = 3780


def build(numbers, change=None):
    layout = db.Layout()
    layout.dbu = 0.001

    def layer(name):
        return layout.layer(*numbers[name])

    # a gate and a via, as the kit's cells and the router's vias stand in the release layout
    gate = layout.create_cell("inverter")
    gate.shapes(layer("Activ.drawing")).insert(db.Box(200, 300, 760, 1200))
    gate.shapes(layer("GatPoly.drawing")).insert(db.Box(430, 100, 560, 3600))
    gate.shapes(layer("Cont.drawing")).insert(db.Box(260, 600, 420, 760))
    gate.shapes(layer("Metal1.drawing")).insert(db.Box(0, -150, 2 * SITE, 150))
    gate.shapes(layer("Metal1.drawing")).insert(db.Box(0, ROW - 150, 2 * SITE, ROW + 150))
    if change == "definition":
        gate.shapes(layer("Activ.drawing")).insert(db.Box(200, 2400, 760, 3300))
    via = layout.create_cell("via1_2x1")
    via.shapes(layer("Metal1.drawing")).insert(db.Box(-250, -100, 250, 100))
    via.shapes(layer("Via1.drawing")).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer("Metal2.drawing")).insert(db.Box(-100, -250, 100, 250))

    top = layout.create_cell("skate_spa_eco" if change == "top_renamed" else TOP)
    for column in range(6):
        x = column * 2 * SITE + (SITE if change == "moved" and column == 3 else 0)
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(x, 0)))
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Trans.M0, x, 2 * ROW)))
    for x in (700, 2620):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 1900)))
    if change == "via":
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(4540, 1900)))

    top.shapes(layer("Metal2.drawing")).insert(db.Path([db.Point(700, 1900), db.Point(700, 9000)], 200))
    top.shapes(layer("Metal2.drawing")).insert(db.Path([db.Point(2620, 1900), db.Point(2620, 9000)], 200))
    top.shapes(layer("Metal2.pin")).insert(db.Box(600, 8800, 800, 9000))
    top.shapes(layer("Metal2.text")).insert(db.Text("rec_data[4]", db.Trans(700, 8900)))
    if change == "wire":
        top.shapes(layer("Metal2.drawing")).insert(db.Path([db.Point(4540, 1900), db.Point(4540, 7000)], 200))
    strap = 1600 if change == "strap" else 1640
    top.shapes(layer("TopMetal1.drawing")).insert(db.Box(0, 3000, 12 * SITE, 3000 + strap))
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers = {name: pair for pair, name in kit_layer_names(properties).items()}
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False

    cases = {"base": None, "same": None, "metal2_added": "wire", "via_added": "via", "topmetal1_changed": "strap",
             "cell_moved": "moved", "cell_changed": "definition", "no_top": "top_renamed"}
    for name, change in cases.items():
        build(numbers, change).write(os.path.join(folder, f"{name}.gds"), options)
    with open(os.path.join(folder, "unreadable.gds"), "wb") as stream:
        stream.write(b"\x00\x06\x00\x02\x02\x58 cut short")
    if os.path.exists(os.path.join(folder, "absent.gds")):
        os.remove(os.path.join(folder, "absent.gds"))
    print(f"{folder}: {len(cases) + 1} layouts written")


if __name__ == "__main__":
    main()
