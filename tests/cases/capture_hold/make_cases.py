#!/usr/bin/env python3
"""Write three small placed designs of one SRAM wrapper for scripts/capture_hold.tcl.

good.def passes. late_capture.def clocks the read data register through twelve more buffers, so
the bypass path misses hold. no_bypass.def feeds the test-mode mux from a tie cell in place of the
write data register, so no bypass path exists.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
from small_def import write_def  # noqa: E402

GENERATOR = "tests/cases/capture_hold/make_cases.py"
PINS = [("clk", "INPUT", 0, 100), ("test_mode", "INPUT", 0, 60)]


def design(kind):
    components = [
        ("clk_root", "sg13g2_buf_8", 20, 100),
        ("u_wrap.u_macro", "RM_IHPSG13_2P_512x16_c2_bm_bist", 100, 20),
        ("u_wrap.write_data_q_0", "sg13g2_dfrbpq_1", 60, 150),
        ("u_wrap.bypass_0", "sg13g2_mux2_1", 70, 160),
        ("u_wrap.rd_data_0", "sg13g2_dfrbpq_1", 80, 150),
        ("u_wrap.spare_tie", "sg13g2_tielo", 65, 165),
    ]
    bypass_source = ("u_wrap.spare_tie", "L_LO") if kind == "no_bypass" else ("u_wrap.write_data_q_0", "Q")
    nets = [
        ("clk", [("PIN", "clk"), ("clk_root", "A")], ""),
        ("test_mode", [("PIN", "test_mode"), ("u_wrap.bypass_0", "S")], ""),
        ("macro_data_0", [("u_wrap.u_macro", "B_DOUT[0]"), ("u_wrap.bypass_0", "A0")], ""),
        ("bypass_data_0", [bypass_source, ("u_wrap.bypass_0", "A1")], ""),
        ("read_data_d_0", [("u_wrap.bypass_0", "X"), ("u_wrap.rd_data_0", "D")], ""),
    ]
    if kind == "no_bypass":
        nets.append(("write_data_0", [("u_wrap.write_data_q_0", "Q"), ("u_wrap.u_macro", "A_DIN[0]")], ""))
    else:
        nets.append(("write_data_0", [("u_wrap.write_data_q_0", "Q"), ("u_wrap.bypass_0", "A1"),
                                      ("u_wrap.u_macro", "A_DIN[0]")], ""))
        nets = [net for net in nets if net[0] != "bypass_data_0"]

    leaf = [("clk_root", "X"), ("u_wrap.write_data_q_0", "CLK"), ("u_wrap.u_macro", "A_CLK"), ("u_wrap.u_macro", "B_CLK")]
    capture = ("u_wrap.rd_data_0", "CLK")
    if kind == "late_capture":
        components.append(("clk_late_root", "sg13g2_buf_8", 20, 120))
        nets[0][1].append(("clk_late_root", "A"))
        source = ("clk_late_root", "X")
        for index in range(12):
            name = f"clk_delay_{index}"
            components.append((name, "sg13g2_buf_1", 30 + 4 * index, 120))
            nets.append((f"{name}_in", [source, (name, "A")], ""))
            source = (name, "X")
        nets.append(("clk_late", [source, capture], ""))
    else:
        leaf.append(capture)
    nets.append(("clk_leaf", leaf, ""))
    return components, nets


def main():
    for kind in ("good", "late_capture", "no_bypass"):
        components, nets = design(kind)
        write_def(os.path.join(FOLDER, f"{kind}.def"), GENERATOR, PINS, components, nets)
    with open(os.path.join(FOLDER, "case.sdc"), "w") as handle:
        handle.write(f"# written by {GENERATOR}\n")
        handle.write("create_clock -name clk -period 40.0 [get_ports clk]\n")
        handle.write("set_clock_uncertainty -hold 0.05 [all_clocks]\n")
        handle.write("set_case_analysis 1 [get_ports test_mode]\n")


if __name__ == "__main__":
    main()
