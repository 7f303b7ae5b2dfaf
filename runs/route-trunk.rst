Straight clock trunk
====================

The clock trunk check that the team added reads every wire of the two trunk nets against the trunk rule, allowing stubs of 1 um at pins. On the layout of run ``route-ports-eco`` it found a wire of default width on the trunk of clk:

    FAIL clock_trunk: net clk has a wire 0.200 um wide and 21.20 um long on Metal4 at (0.80, 899.96)

The tree builder had put the first buffer of clk 73 um below the pin, just inside the core. The router left the pin on Metal3, ran 21 um down the die edge on Metal4 and turned east on Metal5, and it wrote the run along the edge as a taper at default width. The clock tree stage now moves the first buffer of each trunk level with its pin before the rule is assigned, so the trunk runs straight in from the edge. The same layout also read +0.023 ns of hold at fast in the flow, above the ECO guard of 0.02 ns, so the guard was raised to 0.03 ns, which leaves 22 ps over the 8 ps by which sign-off's extraction read less hold in run ``route-ports-eco``. Both changes ran at commit 254d8ed with the stages uncommitted, in ``build`` subfolder ``lay3``.

After the change the trunk of clk had no wire under the rule's width. The trunk of axi_clk keeps two tapers of 1.04 um at default width, one at its pin and one at the first delay buffer, 0.04 um over the check's allowance for stubs:

    FAIL clock_trunk: net axi_clk has a wire 0.200 um wide and 1.04 um long on Metal3 at (0.80, 910.88)
    FAIL clock_trunk: net axi_clk has a wire 0.200 um wide and 1.04 um long on Metal2 at (80.54, 907.94)

The ECO stage then repaired hold at fast with 537 hold buffers and rerouted with no violation. Sign-off with ``--only slack,clocks,electrical,routing,antenna,placement,macros,grid`` passed all eight groups.

=============================== ================ ================
Figure                          route-ports-eco  route-trunk
=============================== ================ ================
setup, slow                     +0.653 ns        +0.567 ns
hold, fast                      +0.089 ns        +0.081 ns
hold, typical                   +0.147 ns        +0.153 ns
hold, slow                      +0.234 ns        +0.245 ns
clock latency (sign-off)        2.348 ns         2.261 ns
register skew (sign-off)        0.329 ns         0.361 ns
clk skew over all sinks, slow   0.543 ns         0.573 ns
SRAM lead on registers, slow    0.27 ns          0.27 ns
global route, edges over        10               14
router violations               0                0
cell area (no fill)             1,260,779 um2    1,258,586 um2
=============================== ================ ================

The skew over all sinks, SRAM clock pins included, is the flow's figure on extracted wires, and lies 27 ps under the plan's 0.6 ns. Not run: drc, lvs, power, ir and the logic checks. The equivalence of the final netlist is in run ``route-keep-logic``.
