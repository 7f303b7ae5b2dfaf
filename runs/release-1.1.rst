Release 1.1
===========

Release 1.1 is commit 4a3ebbb. In a clean clone at that commit, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS and ran the whole sign-off with the release bars and then the project's own checks, and ``make views`` and ``make reports`` followed. The sign-off and the own checks passed; the views check and the reports did not (below). The final DEF and the synthesized netlist are byte for byte those of run ``signoff-1.1``, whose record the commit holds, so the figures equal that run's.

The release sign-off ended::

    PASS  drc          3 of 3 items passed, 1184 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout::

    scan shift passed: 16 chains, 11522 flops, 1561 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11238 sinks (26 on macros), insertion 2.542 ns at u_blob.u_blob_lo.write_addr_q[0]$_DFF_P_/CLK, earliest 1.984 ns at u_labeler.u_run_b.u_macro/A_CLK, skew 0.557 ns
    clock_tree passed
    clock_trunk passed
    worst capture hold slack at fast: 0.156 ns in u_bank_even.u_acc_mx
    capture_hold passed
    supply electromigration passed

``signoff/pending`` was empty at that commit, so the design passes sign-off. The views check failed on one figure, which now stands in ``signoff/pending`` as ``views``, so the release keeps that open item. ``make range-checks`` (18 of 18) and the bad cases of every own check run in CI.

Before and after
----------------

============================================ ============================== ==============================
Item                                         release 1.0 (acdbea7)          release 1.1 (4a3ebbb)
============================================ ============================== ==============================
power window                                 first height to last record    first height to last height
power at slow                                45.29 mW (48.87 over the       48.09 mW
                                             lines, run power-lines)
readout's power (``make reports``)           not given                      36.51 mW (47.97 mW for the lines, by the same report)
Metal1 at 1.25 times, VSS and VDD            0.902 and 0.656 mA/um          0.378 and 0.245 mA/um
Metal2, Metal3, Metal4                       0.124, 0.018, 0.066 mA/um      0.069, 0.010, 0.163 mA/um
Metal5                                       0.757 mA/um                    0.564 mA/um
TopMetal1                                    1.665 mA/um                    1.237 mA/um
Via1 to Via4                                 0.015 mA a cut                 0.023 mA a cut
TopVia1                                      0.138 mA a cut                 0.212 mA a cut
static drop, worst rail                      0.81% (VSS, lines' power)      0.56% (VSS)
setup, func slow                             +0.568 ns                      +0.424 ns
hold, fast                                   +0.076 ns                      +0.045 ns
clock skew over all clk sinks                0.491 ns                       0.557 ns
routing                                      0 DRC, 8 congested edges       0 DRC, 9 congested edges
cells, synthesized and placed without fill   51,883 and 71,006              52,121 and 71,064
labeler rank field                           4 bits, wraps at 16            5 bits, ranks up to 19
============================================ ============================== ==============================

Release 1.0's current densities and drop are those of its layout at the lines' power (run ``power-lines``), against 0.600 mA/um on Metal1, 1.2 on Metal2 to Metal5, 9 on TopMetal1, 0.24 and 0.84 mA a cut. Setup lost more than the 0.1 ns that the grid was to leave: the worst path ends at the labeler's rank bits, which the RTL fix widened, and layouts of the same RTL on grids that differed only in the halos gave +0.787 and +0.592 ns (``runs/grid-halos.rst``).

Current map
-----------

``make grid-map`` on the release's drop check, excerpt (the worst rail of each net, and the horizontal current across x 150, 276, 1777, 3278 and 3400 um)::

    VSS: 48.10 mW, 44.54 mA; taps (mA): (50, 490) 11.08, (3504, 490) 8.60, (50, 1350) 10.04, (3504, 1350) 6.48, (1773, 48) 8.32
      Metal1     worst  0.3776 ( 0.63 of the derated limit) at (175.02, 1353.24)
        row 4           y    60.5-  280.2   0.38/ 1.47    0.00/ 2.46    0.26/ 0.58    0.00/ 1.63    0.29/ 1.13
        rows 4 to 3     y   280.2-  423.4   0.39/ 1.28    0.23/ 0.42    0.09/ 0.08    0.20/ 0.72    0.37/ 1.06
        row 3           y   423.4-  643.1   0.67/ 2.70    0.00/ 2.71    0.02/ 0.04    0.00/ 1.64    0.52/ 2.09
    VDD: 48.10 mW, 44.54 mA; taps (mA): (37, 490) 11.23, (3517, 490) 8.05, (37, 1350) 9.49, (3517, 1350) 5.82, (1798, 30) 9.94
      Metal1     worst  0.2455 ( 0.41 of the derated limit) at (150.93, 1364.58)

Each net's share of its derated limit, top VDD and bottom VSS; the pictures of release 1.0 and of this release are ``grid-map-release-1.0.png`` and ``grid-map-release-1.1.png`` in this folder:

.. image:: grid-map-release-1.1.png

Views
-----

``make views`` in the release clone wrote every view and ended in its check with one failure::

    lef: 3554.4 x 1840.86 um, obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 10 supply pins at the taps, 313 signal pins
    FAIL func setup slack at slow_1p08V_125C is 0.225 ns, sign-off has 0.424, more than 0.174 ns apart
    func    hold  at fast_1p32V_m40C  worst    0.044 ns, ports    0.061 ns, sign-off 0.045, source constraints 0.044 (tolerance 0.174)
    shift   setup at slow_1p08V_125C  worst   15.814 ns, ports   15.814 ns, sign-off 15.689, source constraints 15.813 (tolerance 0.800)
    views: 1 failures

The block's own constraints give the same 0.224 ns on the same netlist and SPEF, so the generated SDC is not the cause. On the worst path, from ``u_labeler.in_head`` to ``u_labeler.slot_word[27]`` through the rank compare, the data arrives at 10.098 ns in the views' timer and at 10.085 ns in sign-off, but the capture clock reaches ``slot_word[27]`` at 10.824 ns against sign-off's 11.011 ns. The open timer with sign-off's own slow SPEF in place of the flow's gave +0.134 ns, so the SPEF file alone is not the cause; the cause was not found in this release. Sign-off's clock buffers read slower on both sides of the path (``clkbuf_2_0_0_clk`` 0.270 ns at launch against the views' 0.241, 0.244 at capture against 0.215), so the launch comes 0.128 ns later and the capture 0.187 ns later than in the views. Sign-off notes that it takes the kit's nominal extraction rules with the capacitance times 1.12 and 0.88 for its max and min RC, which the views' timer does not do; whether that accounts for the gap was not checked. At release 1.0 the two were 0.086 ns apart. The views are the pessimistic side, and the miss stands in ``signoff/pending`` as ``views``.

Reports
-------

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
    timing_func_hold                0.044            0.061  u_axi.g_fields_sync[0].u_sync.first_q$_DFF_PN0_

The reports time the hand-off views, so their functional setup shows the same 0.225 ns.

Not run
-------

The kit's extra DRC rules, the density rules and fill; the capture mode in the sign-off command (the own check covers its hold). The power and drop figures rest on activity without glitches.
