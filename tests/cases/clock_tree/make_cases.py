#!/usr/bin/env python3
"""Write small placed designs for scripts/clock_tree.tcl.

balanced.def has a buffered tree on both clocks, with an SRAM whose clock pins hang on the trunk one
buffer ahead of the registers, and passes. skewed.def sends half of the clk registers through ten more
buffers, which puts the skew over 0.6 ns. register_skew.def sends them through three and the SRAM
through one, which keeps the skew of all sinks under 0.6 ns and the SRAM's lead inside 0 to 0.3 ns,
and puts the registers' skew over 0.30 ns. macro_early.def puts two buffers in front of all
registers, so the SRAM leads them by more than 0.3 ns, and macro_late.def two in front of the SRAM,
so it comes after them. no_tree.def drives every register straight from its clock pin.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
from small_def import write_def  # noqa: E402

GENERATOR = "tests/cases/clock_tree/make_cases.py"
PINS = [("clk", "INPUT", 0, 100), ("axi_clk", "INPUT", 0, 150)]
SRAM = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# extra sg13g2_buf_1 in front of the second half of the registers, in front of both halves, and in
# front of the sram, whose clock pins otherwise hang on the trunk one buffer ahead of the registers
KINDS = {
    "balanced": (0, 0, 0),
    "skewed": (10, 0, 0),
    "register_skew": (3, 0, 1),
    "macro_early": (0, 2, 0),
    "macro_late": (0, 0, 2),
}


def design(kind):
    components = []
    nets = []

    def flops(prefix, count, x, y):
        names = [f"{prefix}_{index}" for index in range(count)]
        for index, name in enumerate(names):
            components.append((name, "sg13g2_dfrbpq_1", x + 10 * index, y))
        return [(name, "CLK") for name in names]

    def chain(prefix, count, x, y):
        """sg13g2_buf_1 in a row; returns the first and the last, or None for none"""
        names = [f"{prefix}_{index}" for index in range(count)]
        for index, name in enumerate(names):
            components.append((name, "sg13g2_buf_1", x + 5 * index, y))
        for first, second in zip(names, names[1:]):
            nets.append((f"{second}_in", [(first, "X"), (second, "A")], ""))
        return (names[0], names[-1]) if names else None

    if kind == "no_tree":
        nets.append(("clk", [("PIN", "clk")] + flops("core_a", 4, 100, 60) + flops("core_b", 4, 100, 140), ""))
        nets.append(("axi_clk", [("PIN", "axi_clk")] + flops("axi", 2, 50, 180), ""))
        return components, nets

    late_half, both_halves, sram_delay = KINDS[kind]
    components += [("clk_root", "sg13g2_buf_8", 20, 100), ("clk_a", "sg13g2_buf_4", 80, 60),
                   ("clk_b", "sg13g2_buf_4", 80, 140), ("axi_root", "sg13g2_buf_4", 30, 180),
                   ("sram", SRAM, 200, 20)]
    nets.append(("clk", [("PIN", "clk"), ("clk_root", "A")], ""))
    halves = [("clk_a", "A"), ("clk_b", "A")]
    sram_pins = [("sram", "A_CLK"), ("sram", "B_CLK")]
    root_loads = []
    both = chain("clk_both", both_halves, 40, 100)
    if both:
        root_loads.append((both[0], "A"))
        nets.append(("clk_trunk", [(both[1], "X")] + halves, ""))
    else:
        root_loads += halves
    sram = chain("clk_sram", sram_delay, 190, 30)
    if sram:
        root_loads.append((sram[0], "A"))
        nets.append(("clk_sram", [(sram[1], "X")] + sram_pins, ""))
    else:
        root_loads += sram_pins
    nets.append(("clk_root_out", [("clk_root", "X")] + root_loads, ""))
    nets.append(("clk_leaf_a", [("clk_a", "X")] + flops("core_a", 4, 100, 60), ""))
    late = chain("clk_delay", late_half, 90, 130)
    if late:
        nets.append(("clk_late", [("clk_b", "X"), (late[0], "A")], ""))
        nets.append(("clk_leaf_b", [(late[1], "X")] + flops("core_b", 4, 100, 140), ""))
    else:
        nets.append(("clk_leaf_b", [("clk_b", "X")] + flops("core_b", 4, 100, 140), ""))
    nets.append(("axi_clk", [("PIN", "axi_clk"), ("axi_root", "A")], ""))
    nets.append(("axi_leaf", [("axi_root", "X")] + flops("axi", 2, 50, 180), ""))
    return components, nets


def main():
    for kind in list(KINDS) + ["no_tree"]:
        components, nets = design(kind)
        write_def(os.path.join(FOLDER, f"{kind}.def"), GENERATOR, PINS, components, nets)
    with open(os.path.join(FOLDER, "case.sdc"), "w") as handle:
        handle.write(f"# written by {GENERATOR}\n")
        handle.write("create_clock -name clk -period 8.695 [get_ports clk]\n")
        handle.write("create_clock -name axi_clk -period 17.39 [get_ports axi_clk]\n")


if __name__ == "__main__":
    main()
