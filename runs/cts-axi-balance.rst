Clock tree and the AXI clock
============================

The clock tree stage ran on the placed database of commit a9507f4 with the new stage scripts uncommitted (``flow/8_cts.tcl``, timed in every mode at the slow and fast corners). The tree builder was given leaves of at most 8 sinks, the IHP fanout limit, and a skew bound of 0.35 ns so that it keeps to the plan's 0.6 ns instead of spending skew on data paths.

The first tree clocked the AXI registers about 1.1 ns before the core registers at slow. Every path from the AXI domain into the core domain then missed hold by up to 0.83 ns (the configuration registers, the table request synchronizer and the reset synchronizer of the other domain), and hold repair would have put delay cells on each crossing bit. The builder's own wait for a later tree did not act between the two clocks. Buffers (sg13g2_buf_2) were therefore added one at a time on the AXI trunk, 80 um in from its pin, until the AXI registers' mean arrival reached that of the core registers. Twelve buffers were needed. The delay is made of the same cells as the tree, so the two clocks stay together at the fast corner too.

============================== ================== ==================
Figure (slow unless noted)     Tree alone         Trunk delayed
============================== ================== ==================
clk insertion, registers       2.146 to 2.275 ns  2.146 to 2.275 ns
clk insertion, SRAM pins       1.946 to 2.025 ns  1.946 to 2.025 ns
axi_clk insertion, mean        1.124 ns           2.301 ns
axi_clk mean at fast           0.551 ns           1.056 ns (clk 1.030)
worst hold, slow               -0.833 ns          -0.518 ns
hold TNS, slow                 -212.8 ns          -157.2 ns
worst hold, fast               -0.414 ns          -0.275 ns
worst setup, slow              +0.161 ns          +0.161 ns
============================== ================== ==================

The hold misses that remain after the tree are the SRAM data and address inputs, which the repair stage pads as the plan expects. The SRAM clock pins lead the register mean by 0.24 ns at slow, inside the allowed 0.3 ns, and the skew over all 11,221 sinks of clk is 0.33 ns. Figures are by placement estimates. Not checked here: the clock trees after routing (see ``route-first``).
