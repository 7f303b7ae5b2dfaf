#!/usr/bin/env python3
"""Write three small placed designs for scripts/clock_tree.tcl.

balanced.def has a buffered tree on both clocks and passes. skewed.def sends half of the clk
registers through ten more buffers, which puts the skew over 0.6 ns. no_tree.def drives every
register straight from its clock pin.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
from small_def import write_def  # noqa: E402

GENERATOR = "tests/cases/clock_tree/make_cases.py"
PINS = [("clk", "INPUT", 0, 100), ("axi_clk", "INPUT", 0, 150)]


def design(kind):
    components = []
    nets = []

    def flops(prefix, count, x, y):
        names = [f"{prefix}_{index}" for index in range(count)]
        for index, name in enumerate(names):
            components.append((name, "sg13g2_dfrbpq_1", x + 10 * index, y))
        return [(name, "CLK") for name in names]

    if kind == "no_tree":
        nets.append(("clk", [("PIN", "clk")] + flops("core_a", 4, 100, 60) + flops("core_b", 4, 100, 140), ""))
        nets.append(("axi_clk", [("PIN", "axi_clk")] + flops("axi", 2, 50, 180), ""))
        return components, nets

    components += [("clk_root", "sg13g2_buf_8", 20, 100), ("clk_a", "sg13g2_buf_4", 80, 60),
                   ("clk_b", "sg13g2_buf_4", 80, 140), ("axi_root", "sg13g2_buf_4", 30, 180)]
    nets.append(("clk", [("PIN", "clk"), ("clk_root", "A")], ""))
    nets.append(("clk_trunk", [("clk_root", "X"), ("clk_a", "A"), ("clk_b", "A")], ""))
    nets.append(("clk_leaf_a", [("clk_a", "X")] + flops("core_a", 4, 100, 60), ""))
    source = "clk_b"
    if kind == "skewed":
        for index in range(10):
            name = f"clk_delay_{index}"
            components.append((name, "sg13g2_buf_1", 90 + 5 * index, 130))
            nets.append((f"{name}_in", [(source, "X"), (name, "A")], ""))
            source = name
    nets.append(("clk_leaf_b", [(source, "X")] + flops("core_b", 4, 100, 140), ""))
    nets.append(("axi_clk", [("PIN", "axi_clk"), ("axi_root", "A")], ""))
    nets.append(("axi_leaf", [("axi_root", "X")] + flops("axi", 2, 50, 180), ""))
    return components, nets


def main():
    for kind in ("balanced", "skewed", "no_tree"):
        components, nets = design(kind)
        write_def(os.path.join(FOLDER, f"{kind}.def"), GENERATOR, PINS, components, nets)
    with open(os.path.join(FOLDER, "case.sdc"), "w") as handle:
        handle.write(f"# written by {GENERATOR}\n")
        handle.write("create_clock -name clk -period 8.695 [get_ports clk]\n")
        handle.write("create_clock -name axi_clk -period 17.39 [get_ports axi_clk]\n")


if __name__ == "__main__":
    main()
