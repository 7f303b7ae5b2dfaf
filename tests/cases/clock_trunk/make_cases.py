#!/usr/bin/env python3
"""Write small routed designs for scripts/clock_trunk.tcl.

good.def routes the clk trunk from its pin to the root buffer, the axi_clk trunk from its pin
through a delay buffer to the root buffer, and the nets below them, with a rule of double width
and spacing. no_rule.def routes the same wires at the default width and without the rule.
unrouted.def has the rule but no wires. delay_no_rule.def leaves the rule off the net between
the delay buffer and the root, and taper.def enters the axi_clk pin through 0.84 um of wire at
the default width. short.def routes the net between the delay buffer and the root by two pin accesses
of 0.5 um, as between abutting cells, and pieces.def by twenty pieces of 0.75 um at the default width.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
from small_def import write_def  # noqa: E402

GENERATOR = "tests/cases/clock_trunk/make_cases.py"
PINS = [("clk", "INPUT", 0, 100), ("axi_clk", "INPUT", 0, 150)]
RULES = """\
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES"""

# wires in dbu, on Metal3 along each trunk
ROUTES = {
    "clk": "( 0 100000 ) ( 20000 * )",
    "clk_trunk": "( 20000 100000 ) ( 80000 * ) NEW Metal3 ( 80000 60000 ) ( 80000 140000 )",
    "axi_clk": "( 0 150000 ) ( 15000 * )",
    "axi_delayed": "( 15000 150000 ) ( 30000 * )",
    "axi_trunk": "( 30000 150000 ) ( 80000 * ) NEW Metal3 ( 80000 150000 ) ( 80000 180000 )",
}


def design(kind):
    components = [("clk_root", "sg13g2_buf_8", 20, 100), ("clk_a", "sg13g2_buf_4", 80, 60),
                  ("clk_b", "sg13g2_buf_4", 80, 140), ("axi_delay", "sg13g2_buf_2", 15, 150),
                  ("axi_root", "sg13g2_buf_4", 30, 150),
                  ("axi_a", "sg13g2_buf_2", 80, 150), ("axi_b", "sg13g2_buf_2", 80, 180)]
    members = {
        "clk": [("PIN", "clk"), ("clk_root", "A")],
        "clk_trunk": [("clk_root", "X"), ("clk_a", "A"), ("clk_b", "A")],
        "axi_clk": [("PIN", "axi_clk"), ("axi_delay", "A")],
        "axi_delayed": [("axi_delay", "X"), ("axi_root", "A")],
        "axi_trunk": [("axi_root", "X"), ("axi_a", "A"), ("axi_b", "A")],
    }
    nets = []
    for name, connections in members.items():
        text = "+ USE CLOCK"
        if kind != "no_rule" and not (kind == "delay_no_rule" and name == "axi_delayed"):
            text += " + NONDEFAULTRULE clock_trunk"
        if kind == "taper" and name == "axi_clk":
            text += " + ROUTED Metal3 TAPER ( 0 150000 ) ( 840 * ) NEW Metal3 ( 840 150000 ) ( 15000 * )"
        elif kind == "short" and name == "axi_delayed":
            text += " + ROUTED Metal3 ( 15000 150000 ) ( 15500 * ) NEW Metal2 ( 15500 150000 ) ( 16000 * )"
        elif kind == "pieces" and name == "axi_delayed":
            pieces = " NEW ".join(f"Metal3 TAPER ( {15000 + 750 * step} 150000 ) ( {15750 + 750 * step} * )"
                                  for step in range(20))
            text += f" + ROUTED {pieces}"
        elif kind != "unrouted":
            text += f" + ROUTED Metal3 {ROUTES[name]}"
        nets.append((name, connections, text))
    return components, nets


def main():
    for kind in ("good", "no_rule", "unrouted", "delay_no_rule", "taper", "short", "pieces"):
        components, nets = design(kind)
        write_def(os.path.join(FOLDER, f"{kind}.def"), GENERATOR, PINS, components, nets,
                  rules="" if kind == "no_rule" else RULES)


if __name__ == "__main__":
    main()
