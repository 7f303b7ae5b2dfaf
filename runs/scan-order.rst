Scan order after the clock tree
===============================

The scan order stage and the scan-input hold margin ran at commit 780d03a on a copy of the release 1.1 databases (run ``release-1.1b``), from its clock tree database through ``9_repair``, on four threads. Nothing was routed.

The routed layout of release 1.1 holds 5,798 hold cells, 2,705 of them on scan data inputs, and 2,291 of those came from the repair on global routes, which pads every endpoint to 0.15 ns. The chains were stitched by location before the tree, so 4,847 of the 11,506 steps went between clock leaves that part more than three buffer levels above the capturing leaf. Every scan data input under 0.10 ns after the tree but one, behind a scan input port, sat on such a step, where the parted branches add their on-chip variation to the difference in arrival:

    scan data input hold, shift at fast, before: worst -0.004 ns, 303 under 0.08 ns, 506 under 0.10 ns

Two changes followed. The stage ``8_scan_order`` orders each chain's own flip-flops clock leaf by clock leaf from the latest arrival to the earliest, taking of the leaves within 0.1 ns of the latest arrival left the nearest one whose step captures at most 0.09 ns later than it launches at fast. Hold repair then takes scan data inputs to a margin of their own, in a second pass after the functional pass has run with their hold checks cut.

The two settings were chosen on the same tree, before each leaf was made to end on its flip-flop with most setup slack. The greedy order is uneven from one setting to the next, and 0.1 ns and 0.09 ns gave the least wire at one input under 0.08 ns:

============== ============= ============ =====================
Window, slow   Rise, fast    Scan wire    Inputs under 0.08 ns
============== ============= ============ =====================
0.04 ns        none          485.0 mm     68
0.04 ns        0.08 ns       673.9 mm     1
0.08 ns        0.08 ns       593.6 mm     1
0.08 ns        0.10 ns       532.6 mm     4
0.10 ns        0.09 ns       483.2 mm     1
0.16 ns        0.10 ns       420.9 mm     5
============== ============= ============ =====================

The margin comes from ``make scan-hold-loss`` on the release databases, which times every scan data input in shift at fast on the global routes and on the extracted layout:

    11522 scan data inputs, 11484 on the same path in both layouts; worst 0.145 ns on the early layout
    inputs                          count   median      99%    99.9%    worst
    all                             11484   -0.000    0.093    0.154    0.218
    within 0.05 ns of the worst      6706    0.000    0.032    0.052    0.068

The inputs near the repair margin lost at most 0.068 ns, so the margin is 0.08 ns at placement and on global routes, the other 0.01 ns being the 8 ps by which sign-off's extraction reads less hold at fast than the flow's. The large losses over all inputs are on inputs with 0.2 ns or more to spare at global routes. Inputs whose clocks part within three levels of their leaves lost at most 0.021 ns near the margin and the others up to 0.068 ns, and the new order still has 1,606 such steps, so the margin keeps the figure of all inputs.

=========================================== ================== ==================
Figure, after 9_repair                      release 1.1        scan order
=========================================== ================== ==================
hold cells on scan data inputs              386                1
hold cells on other flop data inputs        339                302
hold cells on SRAM pins                     993                945
other hold cells                            1                  1
hold cells in all                           1,719              1,249
worst hold, shift at fast                   +0.100 ns          +0.085 ns (a scan input)
worst hold at fast, scan inputs left out    +0.100 ns          +0.100 ns
worst setup, func at slow                   +0.805 ns          +0.799 ns
scan wire, Q to next scan data input        347.7 mm           536.3 mm
scan steps over 1 mm                        12                 53
buffers of the electrical repair            146                227
cell area                                   1,245,352 um2      1,241,211 um2
=========================================== ================== ==================

The margin alone, on the release order, gave 1,640 hold cells, 307 of them on scan data inputs, with setup unchanged. The routed release layout has 5,798 by the same count (2,705 scan, 1,598 data, 1,458 SRAM, 37 other), and 20 of them lie on paths with under 1 ns of setup slack, against none after ``9_repair`` in either run.

The order costs setup before repair, because a long step loads the output of the flip-flop that launches it. A first order that left each leaf from the last flip-flop it reached read -0.679 ns after the tree against -0.311 ns, and +0.722 ns after ``9_repair``. Each leaf now ends on its flip-flop with most setup slack, which gave -0.348 ns after the tree and +0.799 ns after repair, for 536.3 mm of scan wire instead of 483.2 mm. The remaining 6 ps are on the even bank's ``m_volume[14]`` to ``f_x_high[24]``, whose launching net now also carries a step of 210 um to ``m_dy[10]``.

=============================================== ===============
Stage, four threads                             Wall time
=============================================== ===============
8_scan_order                                    17 s
9_repair                                        49 s
scan-hold-loss                                  33 s
hold-cells                                      14 s
=============================================== ===============

The shift simulation passed on the netlists of ``8_scan_order`` and ``9_repair`` (16 chains, 11,522 flip-flops, 1,561 cycles), with chain lengths as in ``scan_chains.txt`` of the new order. The floorplan check passed all groups on the placed design of the location stitch and its scan group on the DEF of ``9_repair``, and the shift simulation passed on the placed netlist too.

Not run: global and detailed routing, the finish and the ECO stage, whose hold repair and misses now treat scan data inputs apart (the ECO's test of its misses ran on the release final layout only), and sign-off. The first flip-flop of chain 4 read -0.014 ns of hold from ``scan_in[4]`` after the order, and it holds the one hold cell on a scan data input after ``9_repair``: the latest leaf comes first, and the step from a port is not judged.
