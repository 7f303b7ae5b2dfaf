Placement at 8 tiles
====================

The flow ran from synthesis through detailed placement at commit 92cf3a9 (``make place``, four threads): floorplan with the macros placed in their bands, scan flip-flop swap, power grid, timing-driven global placement, scan stitch by location and detailed placement. Timing is at slow, 1.08 V, 125 C, in ``func``, with ideal clocks, scan flip-flops, clock gates, 5% OCV and uncertainty.

============================== =====================
Figure                         Value
============================== =====================
worst setup slack              +0.133 ns
setup TNS                      0
worst hold slack               -0.675 ns (no hold repair yet; SRAM input registers)
core                           3,434.40 x 1,719.90 um
utilization                    52.9% at the floorplan, 57.6% after placement
============================== =====================

The placed netlist was proved equal to the RTL by the equivalence check (scan enable held at 0, scan outputs left out), and the early sign-off run on the placed DEF passed lock, sdc, constrained and exceptions. The floorplan check passed utilization, macros, pins and layers.

The scan chains failed their target. Seven core chains hold 1,600, 1,600, 1,600, 1,600, 1,600, 1,600 and 1,595 flip-flops, and the AXI chain 310, against at most 800. The design has 11,505 flip-flops and eight chains of 800 hold 6,400, so the target needs either more scan ports or far fewer flip-flops. The miss is listed in ``signoff/pending`` under ``scan_chain_length``.

The worst setup path at the placement's own report is a recovery check from the core reset synchronizer to the pad banks' pipeline registers, through a buffer tree of about 30 levels that repair built for the reset's fan-out. It meets the clock with margin before the clock tree. Not run: clock tree, routing, parasitic extraction and sign-off timing.
