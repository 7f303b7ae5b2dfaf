Release 1.1
===========

Release 1.1 is commit 532a1f8. In a clean clone at that commit, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS and ran the whole sign-off with the release bars and then the project's own checks, and ``make views`` and ``make reports`` followed. Every step passed. The final DEF and the synthesized netlist are byte for byte those of run ``signoff-1.1b``, whose record the commit holds, so the figures equal that run's, and ``signoff/pending`` is empty at that commit.

The release sign-off ended (19 minutes)::

    PASS  lvs          12 of 12 items passed, 834 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout::

    scan shift passed: 16 chains, 11522 flops, 1561 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11238 sinks (26 on macros), insertion 2.541 ns at u_blob.u_blob_lo.write_addr_q[0]$_DFF_P_/CLK, earliest 1.984 ns at u_labeler.u_run_b.u_macro/A_CLK, skew 0.557 ns
    clock_tree passed
    clock_trunk passed
    worst capture hold slack at fast: 0.156 ns in u_bank_even.u_acc_mx
    capture_hold passed
    supply electromigration passed
    four-state bench: 11 of 11 cases pass

``make views``::

    lef: 3554.4 x 1840.86 um, obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 10 supply pins at the taps, 313 signal pins
    func    setup at slow_1p08V_125C  worst    0.513 ns, ports    0.683 ns, sign-off 0.465, source constraints 0.500 (tolerance 0.174)
    func    hold  at fast_1p32V_m40C  worst    0.061 ns, ports    0.061 ns, sign-off 0.073, source constraints 0.088 (tolerance 0.174)
    views: all pass

``make reports`` (the netlist's workload run at 1 ps, the drop and current density at the lines' power, the timing of the views)::

    group           lines mW  readout mW
    clock             10.007      10.427
    sequential        24.866      22.894
    combinational      4.547       1.566
    macro              8.632       1.630
    total             48.051      36.516
    lines window: 113218 to 255797 ns, 142579 ns and 16396 cycles of clk
    rail    worst drop    at 1.25 times  place
    VDD     5.65 mV 0.52%    7.06 mV 0.65%  FILLER_440_2298 on Metal1 at (1164.48, 1727.46)
    VSS     5.96 mV 0.55%    7.45 mV 0.69%  FILLER_431_2503 on Metal1 at (1263.84, 1693.44)
      Metal1     worst   0.3778 mA/um against 0.600, 0.44 um wide, at (175.02, 1353.24)
    timing_func_setup               0.513            0.683  u_blob.u_blob_lo.rd_data[15]$_DFFE_PP_
    timing_func_hold                0.061            0.061  s_axi_rresp[1]

The reports' netlist run gives 48.05 mW for the lines, against sign-off's 48.48 mW from its own run of the bench.

What changed since the first release run
----------------------------------------

A first release run at commit 4a3ebbb passed sign-off and every own check of the layout, but the views check failed on the functional setup slack (below). Its cause: sign-off took the flow platform's copy of the stdcell Liberty (revision 0.1.3), while synthesis, the layout flow, the views and the reports read the kit's own (revision 0.1.4). The delay tables of the two agree to 0.2%; the kit's revision gives each input pin a capacitance range where the older one has a single value, and the timer takes the low end on early paths, so its capture clocks arrive earlier. The open timer on the views with the platform's copy gave +0.511 ns where it gave +0.225 ns with the kit's. Sign-off now takes the kit's Liberty at all three corners (``[[corner]]`` entries in ``signoff/skate_spa.toml``). On the first run's layout that gave setup +0.134 ns and hold +0.029 ns (run ``kit-liberty-1.1``), and on release 1.0's layout +0.436 and +0.054 ns (run ``kit-liberty-1.0``).

The layout stages repair setup only to zero, and sign-off read the routed worst path 0.09 ns below the flow's timer, where an ``sg13g2_inv_1`` drove 185 fF. The ECO stage on the routed database now counts setup under 0.45 ns as a miss and repairs it to 0.55 ns in the flow's timer: 280 buffers and 156 resized cells, then 99 hold buffers, and the router ended at 0 violations. A guard of 0.3 ns gave +0.322 ns (run ``eco-setup-0.3``); 0.45 gave +0.465 ns and hold +0.073 ns (run ``eco-setup-0.45``), which the release rebuilt.

In a four-state simulation the bench failed at its first clock edge: both resets were low from time 0 without an edge, so the asynchronous resets acted only at that edge, after the bench had sampled ``hgt_ready``. The resets now fall 1 ps after time 0, and every bench case passes in four states (``make bench-four-state``, an own check); sign-off's two-state bench, coverage and mutants are unchanged.

Before and after
----------------

Timing rows give both Liberty revisions where they were measured; the rest are the same in both.

============================================ ============================== ==============================
Item                                         release 1.0 (acdbea7)          release 1.1 (532a1f8)
============================================ ============================== ==============================
power window                                 first height to last record    first height to last height
power at slow                                45.29 mW (48.87 over the       48.48 mW
                                             lines, run power-lines)
readout's power (``make reports``)           not given                      36.52 mW (48.05 mW for the lines, by the same report)
Metal1 at 1.25 times, VSS and VDD            0.902 and 0.656 mA/um          0.381 and 0.248 mA/um
Metal2, Metal3, Metal4                       0.124, 0.018, 0.066 mA/um      0.070, 0.010, 0.165 mA/um
Metal5                                       0.757 mA/um                    0.569 mA/um
TopMetal1                                    1.665 mA/um                    1.247 mA/um
Via1 to Via4                                 0.015 mA a cut                 0.023 mA a cut
TopVia1                                      0.138 mA a cut                 0.214 mA a cut
static drop, worst rail                      0.81% (VSS, lines' power)      0.56%
setup, func slow, kit's Liberty              +0.436 ns                      +0.465 ns
setup, func slow, platform's Liberty         +0.568 ns                      not measured
hold, fast, kit's Liberty                    +0.054 ns                      +0.073 ns
hold, fast, platform's Liberty               +0.076 ns                      not measured
clock skew over all clk sinks                0.491 ns                       0.557 ns
routing                                      0 DRC, 8 congested edges       0 DRC, 9 congested edges
cells, synthesized and placed without fill   51,883 and 71,006              52,121 and 71,428
labeler rank field                           4 bits, wraps at 16            5 bits, ranks up to 19
============================================ ============================== ==============================

Release 1.0's current densities and drop are those of its layout at the lines' power (run ``power-lines``), against 0.600 mA/um on Metal1, 1.2 on Metal2 to Metal5, 9 on TopMetal1, 0.24 and 0.84 mA a cut. Setup and hold keep release 1.0's margins. The clock skew over all sinks rose by 0.066 ns, within the 0.6 ns limit; the rise came with the grid change of the first release 1.1 run and was not traced further.

Current map
-----------

``make grid-map`` on the drop check of run ``signoff-1.1b``, excerpt (the worst rail of each net, and the horizontal current across x 150, 276, 1777, 3278 and 3400 um, Metal1 / Metal5 in mA at 1x)::

    VSS: 48.50 mW, 44.91 mA; taps (mA): (50, 490) 11.18, (3504, 490) 8.67, (50, 1350) 10.13, (3504, 1350) 6.53, (1773, 48) 8.38
      Metal1     worst  0.3813 ( 0.64 of the derated limit) at (175.02, 1353.24)
        row 4           y    60.5-  280.2   0.38/ 1.49    0.00/ 2.48    0.27/ 0.59    0.00/ 1.64    0.29/ 1.14
        rows 4 to 3     y   280.2-  423.4   0.39/ 1.29    0.23/ 0.42    0.09/ 0.08    0.20/ 0.72    0.37/ 1.06
        row 3           y   423.4-  643.1   0.67/ 2.72    0.00/ 2.73    0.02/ 0.04    0.00/ 1.65    0.52/ 2.11
    VDD: 48.50 mW, 44.91 mA; taps (mA): (37, 490) 11.32, (3517, 490) 8.11, (37, 1350) 9.57, (3517, 1350) 5.86, (1798, 30) 10.02
      Metal1     worst  0.2477 ( 0.41 of the derated limit) at (150.93, 1364.58)

Each net's share of its derated limit, top VDD and bottom VSS; ``grid-map-release-1.0.png`` in this folder is release 1.0's, and ``grid-map-release-1.1.png`` is this one, written by ``make grid-map``:

.. image:: grid-map-release-1.1.png

The first release run (4a3ebbb)
-------------------------------

Its sign-off gave SIGNOFF PASS with 30 checks (setup +0.424 ns and hold +0.045 ns with the platform's Liberty). Its ``make views``::

    lef: 3554.4 x 1840.86 um, obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 10 supply pins at the taps, 313 signal pins
    FAIL func setup slack at slow_1p08V_125C is 0.225 ns, sign-off has 0.424, more than 0.174 ns apart
    func    hold  at fast_1p32V_m40C  worst    0.044 ns, ports    0.061 ns, sign-off 0.045, source constraints 0.044 (tolerance 0.174)
    shift   setup at slow_1p08V_125C  worst   15.814 ns, ports   15.814 ns, sign-off 15.689, source constraints 15.813 (tolerance 0.800)
    views: 1 failures

The block's own constraints give the same 0.224 ns on the same netlist and SPEF, so the generated SDC is not the cause. On the worst path, from ``u_labeler.in_head`` to ``u_labeler.slot_word[27]`` through the rank compare, the data arrives at 10.098 ns in the views' timer and at 10.085 ns in sign-off, but the capture clock reaches ``slot_word[27]`` at 10.824 ns against sign-off's 11.011 ns. The open timer with sign-off's own slow SPEF in place of the flow's gave +0.134 ns, so the SPEF file alone is not the cause; the cause, the Liberty revision, was found after that run (above). Sign-off's clock buffers read slower on both sides of the path (``clkbuf_2_0_0_clk`` 0.270 ns at launch against the views' 0.241, 0.244 at capture against 0.215), so the launch comes 0.128 ns later and the capture 0.187 ns later than in the views. Sign-off notes that it takes the kit's nominal extraction rules with the capacitance times 1.12 and 0.88 for its max and min RC, which the views' timer does not do; whether that accounts for the gap was not checked. At release 1.0 the two were 0.086 ns apart. The views were the pessimistic side, and the miss stood in ``signoff/pending`` as ``views`` until the sign-off took the kit's Liberty.

The release run's ``make reports`` stopped on its own window check: its whole workload run on the netlist ran at the simulator's default 1 ns precision, so the bench's half period of 4.3475 ns fell to 4 ns and the lines' window lasted 131,168 ns against sign-off's 142,580 ns. Commit 02c1d0a runs it at 1 ps, and ``make reports`` at that commit in the release clone, on the unchanged release layout, passed::

    group           lines mW  readout mW
    clock             10.006      10.426
    sequential        24.867      22.895
    combinational      4.468       1.562
    macro              8.632       1.630
    total             47.971      36.514
    lines window: 113218 to 255797 ns, 142579 ns and 16396 cycles of clk
    rail    worst drop    at 1.25 times  place
    VDD     5.63 mV 0.52%    7.04 mV 0.65%  FILLER_440_2298 on Metal1 at (1164.48, 1727.46)
    VSS     5.94 mV 0.55%    7.43 mV 0.69%  FILLER_432_2428 on Metal1 at (1227.84, 1693.44)
    VSS  Metal1     worst   0.3770 mA/um against 0.600, 0.44 um wide, at (175.02, 1353.24)
    supply electromigration passed
    timing_func_setup               0.225            0.800  u_labeler.slot_word[27]$_DFFE_PN0P_
    timing_func_hold                0.044            0.061  u_axi.g_fields_sync[0].u_sync.first_q$_DFF_PN0_ The reports then timed the views with the kit's Liberty, at 0.225 ns of functional setup.

Not run
-------

The kit's extra DRC rules, the density rules and fill; the capture mode in the sign-off command (the own check covers its hold). The power and drop figures rest on activity without glitches.
