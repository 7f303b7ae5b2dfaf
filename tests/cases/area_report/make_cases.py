#!/usr/bin/env python3
"""Write a small placed design, its synthesized netlist and placement logs for scripts/area_report.py.

good.def with placement.txt passes. unknown_kind.def adds a gate that synthesis did not write and that no
step names, no_nets.def lacks the NETS section, placement_apart.txt gives another movable area and placement_no_area.txt
gives none.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(FOLDER))), "scripts"))
from small_def import write_def  # noqa: E402
from area_report import read_lefs  # noqa: E402

GENERATOR = "tests/cases/area_report/make_cases.py"
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
PINS = [("clk", "INPUT", 0, 100), ("rst_n", "INPUT", 0, 90), ("axi_rst_n", "INPUT", 0, 80),
        ("scan_en", "INPUT", 0, 70), ("test_mode", "INPUT", 0, 60), ("d_in", "INPUT", 100, 200),
        ("q_out", "OUTPUT", 200, 200)]

# synthesized instances: master, pins
SYNTHESIZED = {
    "u_core_rst.second_q": ("sg13g2_sdfrbpq_1", {"CLK": "clk", "D": "one", "SCD": "zero", "SCE": "scan_en",
                                                 "RESET_B": "rst_n", "Q": "core_q"}),
    "u_core_rst.u_bypass": ("sg13g2_mux2_1", {"A0": "core_q", "A1": "rst_n", "S": "test_mode", "X": "rst_core_n"}),
    "u_axi_rst.second_q": ("sg13g2_sdfrbpq_1", {"CLK": "clk", "D": "one", "SCD": "zero", "SCE": "scan_en",
                                                "RESET_B": "axi_rst_n", "Q": "rst_axi_n"}),
    "u_labeler.state_q": ("sg13g2_sdfrbpq_1", {"CLK": "clk", "D": "next", "SCD": "zero", "SCE": "scan_en",
                                               "RESET_B": "rst_core_n", "Q": "q_out"}),
    "u_axi.ready_q": ("sg13g2_sdfrbpq_1", {"CLK": "clk", "D": "q_out", "SCD": "q_out", "SCE": "scan_en",
                                           "RESET_B": "rst_axi_n", "Q": "ready"}),
    "_001_": ("sg13g2_nand2_1", {"A": "d_in", "B": "test_mode", "Y": "next"}),
    "_002_": ("sg13g2_buf_1", {"A": "ready", "X": "ready_copy"}),
}

# placed cells: name, master, x, y, and each pin's net
PLACED = [
    ("u_core_rst.second_q", "sg13g2_sdfrbpq_1", 20, 90, {"CLK": "clk_leaf", "D": "one", "SCD": "zero",
                                                         "SCE": "scan_en_buffered", "RESET_B": "rst_n", "Q": "core_q"}),
    ("u_core_rst.u_bypass", "sg13g2_mux2_1", 40, 90, {"A0": "core_q", "A1": "rst_n", "S": "test_mode",
                                                      "X": "rst_core_n"}),
    ("u_axi_rst.second_q", "sg13g2_sdfrbpq_1", 20, 80, {"CLK": "clk_leaf", "D": "one", "SCD": "zero",
                                                        "SCE": "scan_en_buffered", "RESET_B": "axi_rst_n",
                                                        "Q": "rst_axi_n"}),
    ("u_labeler.state_q", "sg13g2_sdfrbpq_1", 120, 150, {"CLK": "clk_leaf", "D": "next_held", "SCD": "zero",
                                                         "SCE": "scan_en_buffered", "RESET_B": "rst_core_buffered",
                                                         "Q": "state"}),
    ("u_axi.ready_q", "sg13g2_sdfrbpq_1", 160, 150, {"CLK": "clk_leaf", "D": "state", "SCD": "state",
                                                     "SCE": "scan_en_buffered", "RESET_B": "rst_axi_n", "Q": "ready"}),
    ("_001_", "sg13g2_nand2_1", 110, 170, {"A": "d_in_buffered", "B": "test_mode", "Y": "next"}),
    ("clkbuf_0_clk", "sg13g2_buf_8", 10, 100, {"A": "clk", "X": "clk_leaf"}),
    ("input1", "sg13g2_buf_1", 100, 190, {"A": "d_in", "X": "d_in_buffered"}),
    ("output2", "sg13g2_buf_1", 190, 190, {"A": "state_buffered", "X": "q_out"}),
    ("fanout3", "sg13g2_buf_1", 10, 70, {"A": "scan_en", "X": "scan_en_buffered"}),
    ("rebuffer4", "sg13g2_buf_1", 80, 120, {"A": "rst_core_n", "X": "rst_core_buffered"}),
    ("rebuffer5", "sg13g2_buf_1", 150, 160, {"A": "state", "X": "state_buffered"}),
    ("hold6", "sg13g2_dlygate4sd3_1", 115, 160, {"A": "next", "X": "next_held"}),
    ("u_core_rst.second_q_7", "sg13g2_tielo", 25, 95, {"L_LO": "zero"}),
    ("u_core_rst.second_q_8", "sg13g2_tiehi", 25, 85, {"L_HI": "one"}),
    ("ANTENNA_1", "sg13g2_antennanp", 60, 90, {"A": "rst_n"}),
]
FILLERS = [("FILLER_0_0", "sg13g2_fill_2", 0, 10, {}), ("DECAP_0_1", "sg13g2_decap_4", 2, 10, {})]
PORT_NETS = {"clk", "rst_n", "axi_rst_n", "scan_en", "test_mode", "d_in", "q_out"}


def write_netlist(path):
    ports = ", ".join(name for name, _, _, _ in PINS)
    lines = [f"// written by {GENERATOR}", f"module skate_spa({ports});"]
    lines += [f"  {'input' if direction == 'INPUT' else 'output'} {name};" for name, direction, _, _ in PINS]
    wires = sorted({net for _, pins in SYNTHESIZED.values() for net in pins.values()} - PORT_NETS)
    lines += [f"  wire {net};" for net in wires]
    for name, (master, pins) in SYNTHESIZED.items():
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} \\{name}  (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layout(path, cells, nets=True):
    members = {}
    for name, _, _, _, pins in cells:
        for pin, net in pins.items():
            members.setdefault(net, []).append((name, pin))
    for net in PORT_NETS:
        members.setdefault(net, []).insert(0, ("PIN", net))
    components = [(name, master, x, y) for name, master, x, y, _ in cells + FILLERS]
    net_list = [(net, connections, "+ USE SIGNAL") for net, connections in sorted(members.items())]
    write_def(path, GENERATOR, PINS, components, net_list if nets else [])
    if not nets:
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("NETS 0 ;\nEND NETS\n", ""))


def placement_log(path, area):
    with open(path, "w") as handle:
        handle.write("[INFO DPL-0006] Core area: 80000.00 um^2\n")
        if area is not None:
            handle.write(f"[INFO DPL-0007] Movable instances area: {area:.2f} um^2\n")
        handle.write("[INFO DPL-0009] Utilization: 0.2%\n")


def main():
    masters = {}
    read_lefs([CELL_LEF], masters)
    area = sum(masters[master].area for _, master, _, _, _ in PLACED)
    write_netlist(os.path.join(FOLDER, "good.v"))
    layout(os.path.join(FOLDER, "good.def"), PLACED)
    layout(os.path.join(FOLDER, "unknown_kind.def"),
           PLACED + [("mystery9", "sg13g2_nand2_1", 130, 170, {"A": "d_in_buffered", "B": "test_mode", "Y": "spare"})])
    layout(os.path.join(FOLDER, "no_nets.def"), PLACED, nets=False)
    placement_log(os.path.join(FOLDER, "placement.txt"), area)
    placement_log(os.path.join(FOLDER, "placement_apart.txt"), area + 7.26)
    placement_log(os.path.join(FOLDER, "placement_no_area.txt"), None)


if __name__ == "__main__":
    main()
