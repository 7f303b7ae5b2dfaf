Clock tree sized from its loads
===============================

The clock tree of release 1.1 met the plan's limits over all sinks (2.541 ns of insertion and 0.557 ns of skew at slow) but not the registers' own limit of 0.30 ns, which the clock tree check now holds: its registers lay 0.385 ns apart after routing. Its leaves were mostly sg13g2_buf_4 and its branches ran 10 to 13 levels deep. The tree was rebuilt from leaves of sg13g2_buf_2 and branches of sg13g2_buf_8 and sg13g2_buf_16, on the capacitance of routed clock wire (the plan's "Clock tree" section derives both).

Every run here starts from the detailed placement of run ``signoff-1.1b`` and runs the stages from the clock tree to the ECO stage on four threads, so that only the tree differs. Figures are those of ``make clock-tree``: the late rise arrival at slow with the constraints' derate, on the final DEF with the flow's extraction, or on the placement estimate at the earlier stages.

Why the skew rose in release 1.1
--------------------------------

The skew over all sinks rose from 0.491 ns in release 1.0 to 0.557 ns in release 1.1. The rise came with routing, not with the tree. At the clock tree stage the two trees had 0.369 and 0.382 ns, and their registers 0.165 and 0.171 ns. Routing then moved each sink against the estimate by about the same spread in both (a standard deviation of 41 and 42 ps), and the extremes of that spread fell on the extreme sinks of release 1.1.

The flow's own clock reports show where. At the tree stage of release 1.1 the SRAM clock pins came 1.928 to 2.004 ns, after routing 1.878 to 2.048 ns, with a new earliest pin::

    clk func_slow macro       26 sinks  insertion 1.928 to 2.004 ns, mean 1.975, skew 0.076 (earliest u_bank_even.u_acc_area.u_macro/A_CLK, ...)
    clk func_slow macro       26 sinks  insertion 1.878 to 2.048 ns, mean 1.973, skew 0.170 (earliest u_labeler.u_run_b.u_macro/A_CLK, ...)

The clock tree check on the final layout gives the same pin::

    clk: 11238 sinks (26 on macros), insertion 2.541 ns at u_blob.u_blob_lo.write_addr_q[0]$_DFF_P_/CLK, earliest 1.984 ns at u_labeler.u_run_b.u_macro/A_CLK, skew 0.557 ns

Run-line buffer B's clock pin had a leaf of its own there, a buf_1 driving the one pin over 65 um at the tenth level. Its wire came out at 10.8 fF against the estimate's 15.1 fF, and a buf_1's delay follows its load by 4.4 ps/fF, so that buffer alone came 44 ps early. The two long branches above it (1.6 and 0.6 mm) came 56 ps early. The pin arrived at 1.984 ns against 2.058 ns at the tree stage, 59 ps ahead of every other sink. Without that pin the skew would have been 0.498 ns, within 7 ps of release 1.0's. In release 1.0 the same pin hung on a buf_16 leaf with two other loads and came at 2.174 ns.

The latest sinks of release 1.1 are registers of blob table lo and the even nominal table, at 2.541 ns against 2.370 ns at the tree stage. Three branches on their path (``clknet_7_0__f_clk``, ``clknet_8_0__f_clk`` and ``clknet_9_2__f_clk``) have loads in channel A and in the stream band, and were routed across row 1 230 to 330 um east of their drivers, two in blob table lo's east halo and one over the macro on TopMetal1: 1,203, 1,316 and 978 um of wire against pin boxes of 555, 622 and 591 um. In release 1.0 the latest sinks, behind the clock gate ``u_bank_odd.u_f_gate``, came 0.146 ns later than at the tree stage.

========================================== ================================ ================================
Tree of ``clk``                            release 1.0                      release 1.1
========================================== ================================ ================================
sinks                                      11,223                           11,238
buffers                                    2,231                            2,135
levels                                     10 to 14                         10 to 13
routed wire                                474 mm                           458 mm
skew at the tree stage, all and registers  0.369 and 0.165 ns               0.382 and 0.171 ns
routed minus tree stage, each sink         -56 to +198 ps                   -95 to +175 ps
earliest sink, routed                      2.128 ns, blob table hi B_CLK    1.984 ns, run-line buffer B A_CLK
latest sink, routed                        2.619 ns, odd bank f_partner     2.541 ns, blob table lo write_addr_q
skew after routing, all and registers      0.491 and 0.307 ns               0.557 and 0.385 ns
========================================== ================================ ================================

The cause is a single SRAM clock pin on a lone buf_1 leaf, whose delay moves the most with the wire estimate. The changed grid and rank field only moved the placement, and with it the tree. The new tree has no buf_1.

The new tree
------------

Three routed runs led to the tree. The first (``clock-leaves``) replaced the leaves with buf_2 aimed at 0.20 ns at slow, over at most 200 um, and took buf_1 out of the tree. Its registers still lay 0.357 ns apart. The builder had kept branch inputs at up to 0.32 ns of transition in its estimate, and the buffers after such inputs came out 75 to 120 ps faster after routing. The second (``clock-branches``) built the branches of buf_8 and buf_16 and reached 0.305 ns. Its long branches came out late: the placement estimate prices nets over 800 um at 0.11 to 0.12 fF for each um of their pin box and short ones at 0.18 to 0.21 fF, while routed clock wire came to 0.12 to 0.14 fF/um at every length in all three layouts, and routing moved the sinks by a standard deviation of 47 ps. The third (``clock-sizing``, commit 326b4cd) builds the trees with 0.128 fF/um on Metal2 to Metal5. Its sinks moved by 34 ps in standard deviation (-113 to +112 ps) against the tree it was built on, and its registers lie 0.285 ns apart.

===================================== =================================== ===================================
Figure, slow                          release 1.1 (``signoff-1.1b``)      ``clock-sizing``
===================================== =================================== ===================================
buffers of ``clk``                    2,135: buf_1 67, buf_2 114,         2,619: buf_2 2,144, buf_4 17,
                                      buf_4 1,365, buf_8 511, buf_16 78   buf_8 403, buf_16 55
leaves                                1,626, 6.9 sinks each               2,131 buf_2, 7.4 sinks on free
                                                                          registers, 4.4 behind clock gates
levels                                10 to 13                            8 to 10
routed wire of ``clk``                458 mm, 58.5 pF                     441 mm, 57.4 pF
tree stage: insertion                 2.420 ns                            2.064 ns
tree stage: registers' skew           0.171 ns                            0.215 ns (0.166 on the wire it
                                                                          was built on)
tree stage: SRAM lead, all-sink skew  0.259 and 0.382 ns                  0.218 and 0.395 ns
after repair: insertion, registers'   2.421, 0.172, 0.259 and 0.383 ns    2.064, 0.215, 0.218 and 0.395 ns
skew, SRAM lead, all-sink skew
routed: insertion                     2.541 ns                            2.112 ns
routed: registers' skew               0.385 ns                            0.285 ns
routed: SRAM lead                     0.246 ns                            0.215 ns
routed: all-sink skew                 0.557 ns                            0.454 ns
routed: ``axi_clk``                   2.441 to 2.456 ns, 14 delay         1.985 to 2.031 ns, 9 delay
                                      buffers                             buffers
worst clock-pin transition, typical   81 ps                               130 ps
clock power, workload's lines         9.83 mW (the reports: 10.01 mW)     8.65 mW
flow's setup and hold after the ECO   +0.500 and +0.088 ns                +0.591 and +0.059 ns
routing                               0 DRC, 9 congested edges            0 DRC, 17 congested edges
===================================== =================================== ===================================

``make clock-tree`` on the routed layout::

    clk: 11238 sinks (26 on macros), insertion 2.112 ns at u_records.g_engine[2].u_x_divider.bits[3]$_DFF_PN0_/CLK, earliest 1.658 ns at u_labeler.u_run_b.u_macro/A_CLK, skew 0.454 ns
    clk: levels 8 to 10, 2619 buffers (sg13g2_buf_2 2144, sg13g2_buf_4 17, sg13g2_buf_8 403, sg13g2_buf_16 55), 94 clock gates
    clk: registers 1.827 to 2.112 ns, mean 1.933, skew 0.285 ns
    clk: macro clock pins' mean 1.718 ns, 0.215 ns before the registers' mean
    axi_clk: registers 1.985 to 2.031 ns, mean 2.009, skew 0.045 ns
    clock_tree passed

On the release 1.1 layout the check now fails: ``FAIL clock_register_skew: clk registers' skew 0.385 ns over 0.30 ns``. The clock trunk check passes on the new layout.

The power figures are estimates: the clock group of the flow's timer at slow on the routed layout, with the activity of the workload's lines from the release's netlist run on every net but the clock nets, whose activity follows from the clock and the gates' enables. The same method gives 9.83 mW on the release layout, where the reports give 10.01 mW. Of the 8.65 mW, the leaves of free registers take 3.99 mW (1.14 mW inside the buf_2 and 2.85 mW on their wire and clock pins), the branches above the clock gates 2.86 mW and everything behind the gates 1.34 mW. The tree stage estimate of ``clock-leaves`` and ``clock-branches`` was 8.53 and 8.85 mW.

Trials at the tree stage alone were dropped: buf_2 leaves at the builder's default aim of 92.5 ps, which filled them with three to five sinks; aims of 0.185 ns, which took insertion up to 2.84 ns; a leaf span of 120 um; buffers at most 500 or 800 um apart, which took insertion to 3.71 and 2.82 ns; buf_4 leaves resized to buf_2 after the tree, which spread the registers over 0.396 ns; branches with buf_4 allowed, which saved 0.15 mW and cost 0.19 ns of insertion; and ``repair_clock_tree`` after the tree, which changed nothing.

Not done
--------

The clock power of 8.65 mW is above the 8.0 mW aimed at; the clock gates that the RTL is gaining will take registers off the free leaves, which carry the most. The runs used release 1.1's netlist and placement, not a netlist with those gates. No sign-off run was made on the new layout. Its worst clock-pin transition at typical is 130 ps against sign-off's 150 ps, by the flow's extraction. The congestion report lists 17 edges against 9, with no routing fault.
