#!/usr/bin/env python3
"""Writes the abstracts that the LEF check is tried on: one good, one with a gap in the Metal5 obstruction
and one with a VDD pin on a strap away from the taps."""

TAPS = {"VDD": [(37.48, 490.45), (3516.92, 490.45), (37.48, 1350.40), (3516.92, 1350.40), (1797.98, 29.98)],
        "VSS": [(50.48, 490.45), (3503.92, 490.45), (50.48, 1350.40), (3503.92, 1350.40), (1772.98, 47.98)]}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
WHOLE = (0, 0, 3554.4, 1840.86)


def abstract(obstructions, extra_vdd=None):
    lines = ["# written by abstracts.py", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO skate_spa", "  CLASS BLOCK ;", "  SIZE 3554.4 BY 1840.86 ;",
             "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER Metal3 ;",
             "        RECT  0 920.33 1 920.53 ;", "    END", "  END clk"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        boxes = [(x - 5, y - 10, x + 5, y + 10) for x, y in TAPS[net]]
        if net == "VDD" and extra_vdd:
            boxes.append(extra_vdd)
        for box in boxes:
            lines += ["    PORT", "      LAYER TopMetal1 ;", "        RECT  %.2f %.2f %.2f %.2f ;" % box, "    END"]
        lines += [f"  END {net}"]
    lines += ["  OBS"]
    for layer, box in obstructions:
        lines += [f"    LAYER {layer} ;", "     RECT  %g %g %g %g ;" % box]
    lines += ["  END", "END skate_spa", "END LIBRARY"]
    return "\n".join(lines) + "\n"


whole = [(layer, WHOLE) for layer in LAYERS]
gap = [(layer, WHOLE) for layer in LAYERS if layer != "Metal5"]
gap += [("Metal5", (0, 0, 3554.4, 900)), ("Metal5", (0, 940, 3554.4, 1840.86))]
for name, text in (("good", abstract(whole)), ("obstruction_gap", abstract(gap)),
                   ("strap_pin", abstract(whole, extra_vdd=(1000.0, 60.0, 1005.0, 1780.0)))):
    with open(f"{name}.lef", "w") as handle:
        handle.write(text)
