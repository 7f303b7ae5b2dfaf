#!/usr/bin/env python3
"""Write two small skate_spa netlists of sixteen short scan chains for scripts/scan_shift.py.

good.v passes. sce_tied.v has one flop of chain 3 with its scan enable tied low, so that flop
takes its data input during shift and the chain loses its pattern.
"""

import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
LENGTHS = [3, 4, 3, 5, 3, 3, 4, 2, 3, 2, 4, 3, 2, 3, 4, 2]

PORTS = """\
module skate_spa (clk, axi_clk, rst_n, axi_rst_n, test_mode, scan_en, scan_in, scan_out, hgt_valid, hgt_ready,
    hgt_sof, hgt_eol, hgt_data, rec_valid, rec_ready, rec_data, rec_summary, rec_last, s_axi_awaddr,
    s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready, s_axi_bresp,
    s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
    s_axi_rvalid, s_axi_rready, irq);
 input clk, axi_clk, rst_n, axi_rst_n, test_mode, scan_en, hgt_valid, hgt_sof, hgt_eol, rec_ready;
 input s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
 input [15:0] scan_in;
 input [87:0] hgt_data;
 input [15:0] s_axi_awaddr, s_axi_araddr;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 output hgt_ready, rec_valid, rec_summary, rec_last, s_axi_awready, s_axi_wready, s_axi_bvalid;
 output s_axi_arready, s_axi_rvalid, irq;
 output [15:0] scan_out;
 output [63:0] rec_data;
 output [1:0] s_axi_bresp, s_axi_rresp;
 output [31:0] s_axi_rdata;
"""

OUTPUTS = ["hgt_ready", "rec_valid", "rec_summary", "rec_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "irq"] + [f"rec_data[{bit}]" for bit in range(64)] + \
          [f"s_axi_bresp[{bit}]" for bit in range(2)] + [f"s_axi_rresp[{bit}]" for bit in range(2)] + \
          [f"s_axi_rdata[{bit}]" for bit in range(32)]


def netlist(tied_flop=None):
    lines = [PORTS, " wire gated_clk, gate_off, enable_low;"]
    lines.append(" sg13g2_tielo gate_tie (.L_LO(gate_off));")
    lines.append(" sg13g2_tielo enable_tie (.L_LO(enable_low));")
    # chain 2 runs on a gated clock that is on in shift and off in capture
    lines.append(" sg13g2_slgcp_1 gate (.GATE(gate_off), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));")
    for chain, length in enumerate(LENGTHS):
        clock = "axi_clk" if chain == 15 else "gated_clk" if chain == 2 else "clk"
        reset = "axi_rst_n" if chain == 15 else "rst_n"
        scan_net = f"scan_in[{chain}]"
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            lines.append(f" wire {name}_q, {name}_d;")
            # the data input is the inverse of the flop's own output
            lines.append(f" sg13g2_inv_1 {name}_data (.A({name}_q), .Y({name}_d));")
            enable = "enable_low" if name == tied_flop else "scan_en"
            lines.append(f" sg13g2_sdfrbpq_1 {name} (.Q({name}_q), .CLK({clock}), .RESET_B({reset}), "
                         f".SCD({scan_net}), .D({name}_d), .SCE({enable}));")
            scan_net = f"{name}_q"
            # chain 5 passes an inverter between its first two flops
            if chain == 5 and position == 0:
                lines.append(f" wire {name}_inverted;")
                lines.append(f" sg13g2_inv_1 {name}_scan (.A({name}_q), .Y({name}_inverted));")
                scan_net = f"{name}_inverted"
        lines.append(f" sg13g2_buf_1 chain{chain}_out (.A({scan_net}), .X(scan_out[{chain}]));")
    for index, port in enumerate(OUTPUTS):
        lines.append(f" sg13g2_tielo out_tie_{index} (.L_LO({port}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    header = "// written by tests/cases/scan_shift/make_cases.py\n"
    with open(os.path.join(FOLDER, "good.v"), "w") as handle:
        handle.write(header + netlist())
    with open(os.path.join(FOLDER, "sce_tied.v"), "w") as handle:
        handle.write(header + netlist(tied_flop="chain3_flop2"))


if __name__ == "__main__":
    main()
