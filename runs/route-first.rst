First routed layout
===================

The layout was taken from the placed database to GDS for the first time, at commit a9507f4 with the new stages uncommitted (eight scan chains), in ``build`` subfolder ``lay`` on eight threads. The stages are the clock trees with the AXI trunk delayed (run ``cts-axi-balance``), setup and hold repair in func, shift and capture at the slow and fast corners with a hold margin of 0.1 ns, global routing with the adjustments of run ``route-layer-adjust`` and a second repair on its routes, antenna repair, detailed routing up to TopMetal1, fill cells without decaps, and the ECO stage, which found nothing to repair.

=============================== ============ ============
Stage                           Wall time    Result
=============================== ============ ============
8_cts                           60 s         clk skew 0.33 ns, insertion 2.28 ns (slow)
9_repair                        43 s         2,000 hold buffers, setup +0.877 ns
10_route_global                 51 s         12 edges over adjusted capacity, 0 antenna
11_route_detail                 80 s         0 violations, 5.24 m of wire
12_finish, 13_eco, gds          80 s         nothing to repair
=============================== ============ ============

Sign-off was run with ``--only slack,clocks,electrical,routing,antenna,placement,macros,grid`` on this layout. Every group passed but electrical, whose one failing item was ``port_buffers``: "106 ports meet logic with no buffer or pad between: hgt_eol, hgt_sof, hgt_valid, irq, rec_data[10] and 101 more". No stage had put buffers on the ports.

=============== ========== ========== ==========
Corner          Setup      Hold func  Hold shift
=============== ========== ========== ==========
slow            +0.682 ns  +0.168 ns  +0.168 ns
typical         +2.556 ns  +0.076 ns  +0.076 ns
fast            +3.098 ns  +0.028 ns  +0.028 ns
=============== ========== ========== ==========

Sign-off gave a clock latency of 2.350 ns and a skew of 0.245 ns over the registers, a clock slew of 69 ps, a port skew of 0.143 ns, no router violation and 58.3% utilization with 1,250,207 um2 of cells. The flow's own figure on extracted wires was +0.020 ns of hold at fast, against sign-off's +0.028 ns.

The committed constraints had moved to sixteen scan chains while sign-off ran, so its timing sessions warned of the missing ports scan_in[8..15] and scan_out[8..15]. The figures above are for the eight-chain netlist. Not run: drc, lvs, power, ir and the logic checks.
