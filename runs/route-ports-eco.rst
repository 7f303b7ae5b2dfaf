Port buffers and the ECO stage
==============================

The flow ran from synthesis to GDS at commit 254d8ed (sixteen scan chains) with the layout stages uncommitted, in ``build`` subfolder ``lay2`` on eight threads. Two changes followed from the sign-off runs on the way, and both are in the stage scripts.

The first sign-off of the routed layout failed ``port_buffers`` (run ``route-first``). The clock tree stage now puts an sg13g2_buf_4 at every port but the two clocks before the tree is built: 173 inputs and 126 outputs, and a buffer by ``insert_buffer`` on the test pins, which ``buffer_ports`` leaves out because they are under case analysis in func. Setup at slow after the tree stayed at +0.19 ns.

On that layout sign-off then found one hold miss at fast, into an accumulator's data pin, that the flow's own extraction read as met:

    fail hold/func/fast_1p32V_m40C: -0.002997 ns (at least 0), u_bank_odd.u_acc_mx.write_data_q[3]$_DFF_P_/Q
    to u_bank_odd.u_acc_mx.u_macro/A_DIN[3]; 1 of 23891 endpoints miss

The flow had it at +0.005 ns. The ECO stage therefore counts hold under 0.02 ns as a miss (0.03 ns since run ``route-trunk``), and pads to 0.05 ns. On this layout it added 486 hold buffers and resized 25 cells, rerouted the touched nets in 5 s with no violation and no antenna fault, and left hold at +0.098 ns at fast by its own extraction.

=============================== ============== ============== ==============
Figure                          route-first    ports, no ECO  ports and ECO
=============================== ============== ============== ==============
setup, slow (sign-off)          +0.682 ns      not rerun      +0.653 ns
hold, fast (sign-off)           +0.028 ns      -0.003 ns      +0.089 ns
hold, typical (sign-off)        +0.076 ns      not rerun      +0.147 ns
hold, slow (sign-off)           +0.168 ns      not rerun      +0.234 ns
port_buffers                    106 ports      pass           pass
global route, edges over        12             10             10
router violations               0              0              0
cell area (no fill)             1,250,207 um2  not rerun      1,260,779 um2
=============================== ============== ============== ==============

Sign-off with ``--only slack,clocks,electrical,routing,antenna,placement,macros,grid`` passed all eight groups on the last layout. Hold is the same in func and shift at each corner within 0.1 ps, since both modes share the worst hold paths. The clock figures are 2.348 ns of latency, 0.329 ns of skew over the registers, 63 ps of clock slew at typical and a port skew of 0.206 ns.

The flow's own figures on the final layout, at slow, are: clk insertion 1.865 to 2.409 ns over all 11,223 sinks, so a skew of 0.543 ns against the plan's 0.6 ns; registers alone 2.078 to 2.409 ns; SRAM clock pins 1.865 to 2.012 ns, with their mean 0.27 ns ahead of the registers' mean against the allowed 0.3 ns; axi_clk 2.090 to 2.134 ns. Capture mode was timed with func and shift in every repair, and its worst hold equals func's. Its SRAM bypass paths, from a wrapper's write data register to its read data register, met hold at fast by 0.21 ns or more in the nine wrappers read (both run-line buffers, the parent table, both blob tables, both nominal tables and two accumulators).

=============================== ============
Stage (from the placed netlist) Wall time
=============================== ============
8_cts                           85 s
9_repair                        40 s
10_route_global                 42 s
11_route_detail                 84 s
12_finish                       18 s
13_eco, with the repair         34 s
GDS merge                       29 s
=============================== ============

A second build into an empty folder, ``make gds`` from synthesis on eight threads, took 6 min 14 s and gave the same final DEF and netlist byte for byte. Later changes to the clock trunk and the ECO guard are in run ``route-trunk``. The GDS merge now writes no dates, and two merges of one DEF gave the same file.

Not run: drc, lvs, power, ir, the logic checks and the timing checks other than slack, clocks and electrical. The skew of 0.543 ns over all sinks leaves little room to the plan's 0.6 ns, and the SRAM lead of 0.27 ns little to its 0.3 ns.
