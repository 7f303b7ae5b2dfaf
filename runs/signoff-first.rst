First whole sign-off
====================

``make signoff`` ran in a clean clone at commit 19a0082 on eight threads: synthesis, the layout stages through the ECO stage, the GDS merge, then the whole sign-off. The layout took about seven minutes. The first sign-off run was stopped after 67 minutes, when every check but the DRC deck's extra rules had ended; those rules run on one core each and had not finished. Its report had two failures:

    FAIL  structure    5 of 6 items passed, 56 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  rtl          5 of 6 items passed, 1260 s
            fail registers: 1383 of 11046 registers' next states differ from the RTL: u_blob.blob_ready, u_blob.event_bridge_a[0], ...
            note: 510 registers of the RTL have no partner: u_labeler.slot_label[17], u_labeler.slot_label[26], ...

The two low address bits are ignored by the interface, since every register and table word is 32-bit aligned, so they are listed under ``[[allow]]`` with that reason. The register comparison failed on two modules only: 1,302 registers of the labeler had no partner, because synthesis flattens the window of previous-line runs and names its bits differently, and 81 registers of the blob table, which those registers feed, then differed. The equivalence check proves the final netlist equal to the RTL with registers matched freely (run ``route-keep-logic``), and sign-off's own ``equiv`` proved the final netlist equal to the synthesized one, so the two modules are listed under ``[[retimed]]``. With both entries a run of ``--only rtl,structure`` passed. ``[decks] extra_rules = false`` leaves out the extra rules, as a release does for a design of this size, and ``--only drc`` then passed in 942 s.

The whole sign-off was then run again on the same build with the configuration of commit cabaa40, with ``--record``.

Its verdict was::

    SIGNOFF PASS skate_spa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ==========================================================
Figure                          Value
=============================== ==========================================================
setup slack, func, slow         +0.530 ns (typical +2.395, fast +3.002)
hold slack, func, fast          +0.073 ns (typical +0.151, slow +0.249); shift the same
clock latency and skew          2.274 ns and 0.308 ns over the registers; port skew 0.186 ns
clock slew at typical           91 ps
power, workload, slow           36.88 mW (clock 10.00, sequential 21.56, macros 2.72)
static IR drop                  0.74% (8.0 mV), VSS; VDD 0.53%
DRC, LVS, router, antennas      0 markers; LVS clean with the SRAMs as the kit's black boxes
cells                           50,667 synthesized (48,789 logic cells), 67,391 placed
die, core                       3,554.40 x 1,840.86 um (6,543,153 um2), core 3,433.44 x 1,719.90 um
coverage and mutants            99.5% of lines, 98.1% of branches; 28 of 30 and 17 of 20
=============================== ==========================================================

The figures went to ``runs/signoff.csv`` with ``--record``.

The project's own checks ran on the same final layout:

=============================== ====================================================================== ========
Check                           Figure                                                                 Result
=============================== ====================================================================== ========
scan shift (final netlist)      16 chains, 11,507 flip-flops, load, capture and unload match           pass
four-state reset                no unknown control output, RTL and final netlist                       pass
clock insertion and skew, slow  clk 2.474 ns and 0.570 ns over 11,223 sinks, 26 of them SRAM pins;     pass
                                axi_clk 2.250 ns and 0.048 ns
clock trunk                     clk on its rule; axi_clk has wires of 0.20 um, 1.04 um long, on        open
                                Metal3 at its pin and on Metal2 at the first delay buffer
capture-mode hold               worst +0.418 ns at slow, +0.133 ns at fast, in the even nominal table  pass
supply current density, 1.25x   Metal1 0.517 of 0.600 mA/um, Metal5 0.610 of 1.2, TopMetal1 1.04 of    pass
                                9.0, TopVia1 0.111 of 0.84 mA a cut
=============================== ====================================================================== ========

The clock trunk miss is listed in ``signoff/pending``. The stubs are where the router reaches the pins, and shortening them needs the first trunk buffer and the pin access moved, which was not tried in this run. The skew of 0.570 ns leaves 30 ps to its limit, and Metal1 rails carry 86% of their derated limit near the east taps.

Not run: the kit's extra DRC rules and the density rules.
