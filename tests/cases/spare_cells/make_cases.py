#!/usr/bin/env python3
"""Write small placed designs with two spare groups, each as a DEF and a netlist, for scripts/spare_cells.py.

good passes with a 120 um limit. no_xor drops the XOR of group g02, far_cell adds an AND gate 130 um from
both groups, tied_clock clocks spare_g01_flop_1 from the group's tie-high cell, off_chain leaves the scan
input of spare_g02_flop_1 open, floating_input leaves input B of spare_g01_nand2_1 open, wrong_master makes
spare_g01_nand2_1 a nand2_2, tied_gate ties the enable of group g02's clock gate low, no_spares holds no spare
at all and malformed has a placement without its y. used_spares takes spares of group g01 for a change, as
used_spares.txt lists them: flop_0 loads the NAND of reg_0 and data_in, its reset comes through the gate's
enable inverter and inv_0, and the gate's enable is tied high. used_spares_short.txt leaves out the NAND.
"""

import os
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(FOLDER))
from small_def import write_def  # noqa: E402

GENERATOR = "tests/cases/spare_cells/make_cases.py"
PORTS = [("clk", "input", 0, 100), ("rst_n", "input", 0, 80), ("scan_en", "input", 0, 120),
         ("scan_in", "input", 0, 140), ("data_in", "input", 0, 60), ("data_out", "output", 400, 60),
         ("scan_out", "output", 400, 140)]
CASES = ("good", "no_xor", "far_cell", "tied_clock", "off_chain", "floating_input", "wrong_master", "no_spares",
         "malformed", "tied_gate", "used_spares")
USED = [("spare_g01_flop_0", "sg13g2_sdfrbpq_1", "flag"), ("spare_g01_gate_enable", "sg13g2_inv_1", "reset enable"),
        ("spare_g01_inv_0", "sg13g2_inv_1", "reset"), ("spare_g01_nand2_0", "sg13g2_nand2_1", "flag next")]


def functional():
    cells = [
        ("clk_root", "sg13g2_buf_8", 20, 100, {"A": "clk", "X": "clk_leaf"}),
        ("scan_en_buf", "sg13g2_buf_2", 30, 120, {"A": "scan_en", "X": "scan_en_1"}),
        ("reg_0", "sg13g2_sdfrbpq_1", 60, 60, {"CLK": "clk_leaf", "D": "data_in", "RESET_B": "rst_n",
                                               "SCE": "scan_en_1", "SCD": "scan_in", "Q": "reg_0_q"}),
        ("and_0", "sg13g2_and2_1", 180, 100, {"A": "reg_0_q", "B": "data_in", "X": "and_0_x"}),
        ("reg_1", "sg13g2_sdfrbpq_1", 250, 140, {"CLK": "clk_leaf", "D": "and_0_x", "RESET_B": "rst_n",
                                                 "SCE": "scan_en_1", "SCD": "reg_0_q", "Q": "reg_1_q"}),
        ("out_inv", "sg13g2_inv_1", 330, 60, {"A": "reg_1_q", "Y": "data_out"}),
        # left out of the distances although far from both groups
        ("u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 140, 150, {}),
        ("FILLER_0", "sg13g2_fill_8", 200, 190, {}),
        ("DECAP_0", "sg13g2_decap_8", 200, 5, {}),
        ("ANTENNA_0", "sg13g2_antennanp", 200, 10, {}),
        ("tie_far", "sg13g2_tielo", 5, 195, {"L_LO": "tie_far_lo"}),
    ]
    return cells


def group(number, x, y, scan_data, scan_enable):
    prefix = f"spare_g{number:02d}"
    low, high, gated = f"{prefix}_lo", f"{prefix}_hi", f"{prefix}_gclk"
    cells = [
        ("tie_lo", "sg13g2_tielo", {"L_LO": low}),
        ("tie_hi", "sg13g2_tiehi", {"L_HI": high}),
        ("clock_gate", "sg13g2_slgcp_1", {"CLK": "clk_leaf", "GATE": f"{prefix}_enable", "SCE": scan_enable,
                                          "GCLK": gated}),
        ("gate_enable", "sg13g2_inv_1", {"A": "rst_n", "Y": f"{prefix}_enable"}),
        ("flop_0", "sg13g2_sdfrbpq_1", {"CLK": gated, "D": low, "RESET_B": high, "SCE": scan_enable,
                                       "SCD": scan_data, "Q": f"{prefix}_q0", "Q_N": None}),
        ("flop_1", "sg13g2_sdfrbpq_1", {"CLK": gated, "D": low, "RESET_B": high, "SCE": scan_enable,
                                       "SCD": f"{prefix}_q0", "Q": f"{prefix}_q1", "Q_N": None}),
    ]
    for function, master, inputs, output in (("nand2", "sg13g2_nand2_1", "A B", "Y"), ("nor2", "sg13g2_nor2_1", "A B", "Y"),
                                             ("inv", "sg13g2_inv_1", "A", "Y")):
        for index in range(2):
            cells.append((f"{function}_{index}", master, dict({pin: low for pin in inputs.split()}, **{output: None})))
    cells += [
        ("ao21_0", "sg13g2_a21o_1", {"A1": low, "A2": low, "B1": high, "X": None}),
        ("mux2_0", "sg13g2_mux2_1", {"A0": low, "A1": high, "S": low, "X": None}),
        ("xor2_0", "sg13g2_xor2_1", {"A": low, "B": high, "X": None}),
        ("buf4_0", "sg13g2_buf_4", {"A": low, "X": None}),
    ]
    placed = []
    for index, (function, master, pins) in enumerate(cells):
        placed.append((f"{prefix}_{function}", master, x + 20 * (index % 4), y + 3.78 * (index // 4), pins))
    return placed


def design(kind):
    cells = functional()
    if kind != "no_spares":
        cells += group(1, 70, 95, "reg_1_q", "scan_en_1") + group(2, 270, 95, "spare_g01_q1", "scan_en")
        cells = [cell if cell[0] != "spare_g02_flop_1" else cell[:4] + (dict(cell[4], Q="scan_out"),)
                 for cell in cells]
    if kind == "no_xor":
        cells = [cell for cell in cells if cell[0] != "spare_g02_xor2_0"]
    if kind == "far_cell":
        cells.append(("far_and", "sg13g2_and2_1", 200, 185, {"A": "reg_0_q", "B": "data_in", "X": None}))
    if kind == "tied_clock":
        cells = [cell if cell[0] != "spare_g01_flop_1" else cell[:4] + (dict(cell[4], CLK="spare_g01_hi"),)
                 for cell in cells]
    if kind == "off_chain":
        cells = [cell if cell[0] != "spare_g02_flop_1" else cell[:4] + (dict(cell[4], SCD=None),) for cell in cells]
    if kind == "floating_input":
        cells = [cell if cell[0] != "spare_g01_nand2_1" else cell[:4] + ({"A": "spare_g01_lo"},) for cell in cells]
    if kind == "tied_gate":
        cells = [cell if cell[0] != "spare_g02_clock_gate" else cell[:4] + (dict(cell[4], GATE="spare_g02_lo"),)
                 for cell in cells]
    if kind == "used_spares":
        changes = {
            "spare_g01_flop_0": {"D": "change_next", "RESET_B": "change_reset"},
            "spare_g01_gate_enable": {"Y": "spare_g01_enable"},
            "spare_g01_clock_gate": {"GATE": "spare_g01_hi"},
            "spare_g01_inv_0": {"A": "spare_g01_enable", "Y": "change_reset"},
            "spare_g01_nand2_0": {"A": "reg_0_q", "B": "data_in", "Y": "change_next"},
        }
        cells = [cell[:4] + (dict(cell[4], **changes[cell[0]]),) if cell[0] in changes else cell for cell in cells]
    if kind == "wrong_master":
        cells = [cell if cell[0] != "spare_g01_nand2_1" else (cell[0], "sg13g2_nand2_2") + cell[2:] for cell in cells]
    return cells


def write_netlist(path, cells):
    nets = sorted({net for *_, pins in cells for net in pins.values() if net} - {port for port, *_ in PORTS})
    lines = [f"// written by {GENERATOR}", f"module skate_spa ({', '.join(port for port, *_ in PORTS)});"]
    lines += [f" {direction} {port};" for port, direction, *_ in PORTS]
    lines += [f" wire {net};" for net in nets]
    for name, master, _, _, pins in cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        connections = ",\n    ".join(f".{pin}({net or ''})" for pin, net in pins.items())
        lines.append(f" {master} {name} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    for kind in CASES:
        cells = design(kind)
        members = {}
        for name, _, _, _, pins in cells:
            for pin, net in pins.items():
                if net:
                    members.setdefault(net, []).append((name, pin))
        for port, *_ in PORTS:
            members.setdefault(port, []).insert(0, ("PIN", port))
        pins = [(port, direction.upper(), x, y) for port, direction, x, y in PORTS]
        nets = [(net, members[net], "") for net in sorted(members)]
        path = os.path.join(FOLDER, f"{kind}.def")
        write_def(path, GENERATOR, pins, [cell[:4] for cell in cells], nets)
        write_netlist(os.path.join(FOLDER, f"{kind}.v"), cells)
        if kind == "used_spares":
            for name, rows in (("used_spares", USED), ("used_spares_short", USED[:-1])):
                with open(os.path.join(FOLDER, f"{name}.txt"), "w") as handle:
                    handle.write("".join(f"spare {' '.join(row)}\n" for row in rows))
        if kind == "malformed":
            text = open(path).read().replace("- reg_1 sg13g2_sdfrbpq_1 + PLACED ( 250000 140000 )",
                                             "- reg_1 sg13g2_sdfrbpq_1 + PLACED ( 250000 )")
            open(path, "w").write(text)


if __name__ == "__main__":
    main()
