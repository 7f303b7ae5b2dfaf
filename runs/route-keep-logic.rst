Repair that keeps the logic
===========================

The routed netlist of run ``route-ports-eco`` was given to the equivalence check against the RTL, with the same settings as the placed netlist's check (scan enable held at 0, scan outputs left out, both resets asserted at the start). It ended without an answer at its wall of 900 s:

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the registers was found
    diagnosis: registers without partner (no port rests on them): golden _16774_[511], golden _16809_[0], ... and 84 more

The placed netlist of the same build was proved equal in 21 s, and so was the netlist after the clock tree stage, with its port buffers, clock trees and AXI trunk delay, in 18 s. The netlist after the repair stage was not proved within 300 s, so the setup repair was the cause: it had swapped the inputs of 241 cells and may rebuild cones of logic. Every setup repair (stages 9, 10 and 13) now runs with ``-skip_pin_swap``, which keeps the logic as synthesized and changes only sizes and buffers. The run was at commit 254d8ed with the stages uncommitted, from synthesis in the empty ``build`` subfolder ``lay4``.

=============================== ================ ================
Figure                          route-trunk      route-keep-logic
=============================== ================ ================
equivalence of final netlist    not run          equal, 17 s
setup after repair stage, slow  +0.683 ns        +0.666 ns
setup, slow (sign-off)          +0.567 ns        +0.530 ns
hold, fast (sign-off)           +0.081 ns        +0.073 ns
hold, typical (sign-off)        +0.153 ns        +0.151 ns
hold, slow (sign-off)           +0.245 ns        +0.249 ns
clock latency (sign-off)        2.261 ns         2.274 ns
register skew (sign-off)        0.361 ns         0.308 ns
clock slew at typical           64 ps            91 ps
port skew                       0.228 ns         0.186 ns
global route, edges over        14               19
router violations               0                0
cell area (no fill)             1,258,586 um2    1,260,475 um2
=============================== ================ ================

Sign-off with ``--only slack,clocks,electrical,routing,antenna,placement,macros,grid`` passed all eight groups. The ECO stage found hold at fast of +0.026 ns, under its guard, added 466 hold buffers and rerouted with no violation. The flow's own clock figures at slow on extracted wires are: clk 1.803 to 2.338 ns over all 11,223 sinks, a skew of 0.535 ns; registers 2.018 to 2.338 ns; SRAM clock pins 1.803 to 1.951 ns, their mean 0.27 ns ahead of the registers' mean. The trunk of clk meets the team's trunk check, and that of axi_clk keeps the two tapers of 1.04 um named in run ``route-trunk``.

=============================== ============
Stage                           Wall time
=============================== ============
synthesis to placement          30 s
8_cts                           57 s
9_repair                        46 s
10_route_global                 50 s
11_route_detail                 106 s
12_finish                       19 s
13_eco, with the repair         30 s
GDS merge                       22 s
=============================== ============

Not run: drc, lvs, power, ir and the logic checks of sign-off other than this equivalence check.
