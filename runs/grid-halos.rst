Supply grid across the macro halos
==================================

Release 1.0 missed the supply current density target: Metal1 rails in the channel between macro rows 3 and 4 carried 0.832 mA/um (VSS) at 1.25 times the workload field's power, against the derated 0.600 mA/um. The three attempts of run ``closure`` changed how many Metal5 straps the core grid had. This record takes the power window first, then maps the grid's currents, and changes the grid where the map shows the cause.

Power window
------------

The power check took the workload field from its first height to its last record, so the readout after the last height (3,766 cycles, about 19% of the window) diluted the power of the lines. The bench now prints ``field_lines_end_ns``, the time of the first field's last accepted height, and ``[power]`` ends there. The bench takes these times from the simulation time, because at its 1 ps precision the clock period is 8.696 ns and the cycle count times 8.695 ns fell 34 ns behind by the end of the lines.

Sign-off's power and drop checks on the release 1.0 layout (run ``power-lines``, ``signoff run --only power,ir``)::

    note: activity is counted from 113931 to 256494 ns of the run's 518999
    figures: power_mw=48.869
    VSS  Metal1  worst 0.9020 mA/um against 0.600, 0.44 um wide, at (3319.13, 393.12)   (make supply-em)
    VDD  Metal1  worst 0.6562 mA/um against 0.600, 0.44 um wide, at (258.44, 351.54)

``make reports`` gives the readout's power separately: 36.87 mW, against 48.75 mW for the lines, on the release 1.0 netlist, and 36.51 against 47.97 mW at release 1.1.

Current map
-----------

``make grid-map`` reads the drop check's segment currents and the routed DEF. It gives each tap's current, the worst piece of every layer, the worst Metal1 rail of each net with its pieces between via stacks and each stack's current per cut layer, the instance power by band, and the horizontal current by layer across chosen columns. Excerpt for the release 1.0 layout at the lines' power (run ``power-lines``), with columns at x 150 (west side region), 276 (west halo), 1777 (corridor), 3278 (east halo) and 3400 um (east side region)::

    VSS: 48.90 mW, 45.28 mA; taps (mA): (50, 490) 8.86, (3504, 490) 7.58, (50, 1350) 11.59, (3504, 1350) 8.35, (1773, 48) 8.86
    VSS: worst Metal1 rail at y 393.12, 0.902 mA/um at 1.25 times at x 3319.13
      rail pieces between adjacent via stacks (largest current in the piece, mA at 1x)
        x   3197.7 to   3247.7   0.277 mA
        x   3247.7 to   3297.7   0.316 mA
        x   3297.7 to   3347.5   0.318 mA
        x   3347.5 to   3397.5   0.230 mA
      via stacks on the rail, current per cut layer (mA at 1x): Via1 Via2 Via3 Via4 TopVia1
        x   3223.0   0.097   0.097   0.097   0.097   0.097
        x   3272.5   0.039   0.039   0.039   0.039   0.039
        x   3323.0   0.090   0.090   0.090   0.090   0.090
        x   3372.0   0.099   0.099   0.099   0.099   0.099
      horizontal current across each column by band, mA at 1x (Metal1 / Metal5)
        row 4           y    60.5-  280.2   0.59/ 0.66    0.00/ 0.00    0.28/ 0.44    0.00/ 0.00    0.45/ 0.51
        rows 4 to 3     y   280.2-  423.4   0.91/ 0.52    0.87/ 0.87    0.29/ 0.21    0.71/ 0.77    0.43/ 0.36
        row 3           y   423.4-  643.1   1.07/ 1.01    0.00/ 0.00    0.07/ 0.03    0.00/ 0.00    0.82/ 0.78
        row 2           y   665.3-  885.0   1.49/ 1.29    1.35/ 1.09    0.02/ 0.00    0.71/ 0.98    1.35/ 1.07
    instance power by band (mW): row 4 0.66, rows 4 to 3 4.60, row 3 0.90, row 2 1.65, rows 2 to 1 5.13,
    row 1 7.45, north of row 1 28.49

The rail carries 0.32 mA over 100 um while each stack on it passes 0.04 to 0.10 mA, and the cells along the rail draw about 2 uA a 50 um span (the plan's "Power grid" section). The rail is carrying current between TopMetal1 straps, in place of the upper grid. The columns show where: across the west and east halos (x 276 and 3278) no current flows at all over rows 3 and 4, on either net, and the whole horizontal current of those rows passes through the channel between them, half of it in the rails. The grid generator ends the SRAM grid's Metal5 straps inside each macro (the east ones of row 4 end at x 3254.97 for VSS, 13.5 um inside the macro) and the core grid's at the halo (3319.48), so no Metal5 crosses any halo. The TopMetal1 straps are continuous from ring to ring over the channel and the rows around it, the one at x 272.98 through the west halo included, once the flow has drawn the south ones down to the ring.

The picture shows each net's largest share of its derated limit (top VDD, bottom VSS; blue low, green half, yellow 0.8, red 1.0, magenta over), with the macros outlined. The hot rails sit at both ends of the channel between rows 3 and 4, beside the halos:

.. image:: grid-map-release-1.0.png

The grid
--------

Each change was judged on the routed release 1.0 database: the flow's grid code ran on it in a scratch session, and sign-off's own drop scripts of run ``power-lines`` ran on the result with the same instance powers, followed by ``make supply-em``. A full layout and sign-off followed each kept change. Figures are at 1.25 times the lines' power against 0.600 mA/um, drop at 1x.

================================================= ============ ============ ======= =============================================
Grid                                              Metal1 VSS   Metal1 VDD   drop    Result
================================================= ============ ============ ======= =============================================
release 1.0                                       0.902        0.656        0.81%   the channel carries the macro rows' current
straps run on across the halos, first form        0.479        0.305        0.77%   routed layout fails the kit's deck (below)
pieces only inside halos, spacing and cut checks  0.552        0.498        0.79%   VDD has no strap in the halos it must cross
and a TopMetal1 strap of each net in each halo    0.595        0.457        0.78%   side regions: rails carry half of the current
and Metal5 every second row in the side regions   0.468        0.387        0.67%   kept
================================================= ============ ============ ======= =============================================

The first form drew every strap that ended at a halo on to the first TopMetal1 strap of its net beyond it. On the layout with the 5-bit rank (run ``grid-halos-first``) sign-off's DRC failed with 16 Metal5 notches, 74 TopMetal1 width faults and 940 TopVia1 width and space faults. SRAM straps of VDD had run past the halo into the side regions to a strap whose rail stacks they overlapped, where their vias' cuts fell onto the stacks' cuts and their ends came 0.05 um from the stack pads, and the via picked for the 2 um straps was the ring's, with a TopMetal1 pad wider than a strap. Pieces now stay in the halos and over the macros, every piece keeps 0.25 um from any other Metal5 shape (the kit's space beside lines wider than 0.39 um is 0.24 um), and every via keeps its cuts 0.42 um from other TopVia1 cuts.

Without the side regions' pieces VDD lost its bridge on both sides, since no VDD strap runs through the west or the east halo of rows 3 and 4: a halo that faces cells now gets a TopMetal1 strap of each net that has none there, 8 um from the other net's, over the macro's height and halo within the core. The SRAM straps are drawn out to it, and the core straps in.

With the halos bridged, the worst rails moved to the side regions' part of the channel. There the core grid has one 2 um Metal5 strap a net every 14 rows, less conductance across the band than the rails (0.37 against 0.43 per um of height), so the rails carried half of the side taps' horizontal current. These regions hold few cells (389 in the west one beside rows 3 and 4, 667 in the east one, against 9,459 in the channel between the macros), so a 2 um strap in every second row costs no routing that the logic needs (260 straps, each with vias to its ring side and to every TopMetal1 strap of its net, none left out).

The layout with all four changes (run ``grid-side-regions``) passed every check of the sign-off command but DRC, which found six TopMetal1 space faults: halo straps at the south edge reached the ring's vias, and one in a corridor halo sat 1.27 um from a strap that the grid generator had split where the flow draws it down to the ring, so the strap had not been seen whole. Added straps now stay inside the core's height and take the first place in their halo 1.65 um from all TopMetal1 (19 added, 2 left out). The next layout (run ``grid-halo-space``) failed the slew limit on the ``test_mode`` net, an inv_1 driving 0.53 pF over 1.5 mm (3.83 ns against 2.51 ns at slow). The test pins are constant in every mode, so the flow's timer had left their nets out of the electrical limits, which sign-off applies to them all the same; the flow's electrical repairs and the ECO's count now run with the test pins' case analysis lifted.

Routed result
-------------

The flow also gives the grid generator a macro halo 1 um narrower than the placement halo. On the layout of run ``grid-test-pins`` VSS dropped 1.33%: the generator drops every via stack whose pads reach into a halo, and the stacks of the rail on the north edge of run-line buffer A's halo reach 0.3 um into it, so that rail had no stack over the macro's width and was fed from its west end over 800 um (the drop of release 1.0, 0.76%, was at the same place). With the narrower halo its stacks are back.

Run ``signoff-1.1`` is ``make signoff`` with ``--record`` on the layout of commit e37c980: SIGNOFF PASS with 29 checks, and every own check passes. ``make supply-em`` and ``make grid-map`` on its drop check::

    supply electromigration passed
    VSS: 48.10 mW, 44.54 mA; taps (mA): (50, 490) 11.08, (3504, 490) 8.60, (50, 1350) 10.04, (3504, 1350) 6.48, (1773, 48) 8.32
      Metal1     worst  0.3776 ( 0.63 of the derated limit) at (175.02, 1353.24)
      Metal5     worst  0.5641 ( 0.47 of the derated limit) at (53.84, 1332.45)
      TopMetal1  worst  1.2210 ( 0.14 of the derated limit) at (1772.98, 46.30)
      TopVia1    worst  0.2118 ( 0.25 of the derated limit) at (1688.98, 62.37)
      Via4       worst  0.0125 ( 0.05 of the derated limit) at (198.91, 1106.16)
      horizontal current across each column by band, mA at 1x (Metal1 / Metal5)
        row 4           y    60.5-  280.2   0.38/ 1.47    0.00/ 2.46    0.26/ 0.58    0.00/ 1.63    0.29/ 1.13
        rows 4 to 3     y   280.2-  423.4   0.39/ 1.28    0.23/ 0.42    0.09/ 0.08    0.20/ 0.72    0.37/ 1.06
        row 3           y   423.4-  643.1   0.67/ 2.70    0.00/ 2.71    0.02/ 0.04    0.00/ 1.64    0.52/ 2.09
    VDD: Metal1 worst 0.2455 ( 0.41 of the derated limit) at (150.93, 1364.58)

Across the west and east halos the macro rows' current now flows on Metal5 (2.46 and 2.71 mA at x 276, 1.63 and 1.64 at x 3278), the channel between rows 3 and 4 carries a third of what it did, and its rails carry 0.2 to 0.4 mA in all across a column, against 0.7 to 0.9 before. The worst rail is now beside the upper west tap, in the stream band, where the side regions' straps don't reach: 0.13 mA between stacks that pass 0.04 to 0.06 mA each, 0.63 of the derated limit.

================================ ====================== ======================
Figure                           release 1.0            signoff-1.1
================================ ====================== ======================
power window                     first height to last   first height to last
                                 record (45.29 mW)      height (48.09 mW)
Metal1, VSS and VDD              0.902 and 0.656        0.378 and 0.245
Metal5                           0.757                  0.564
TopMetal1                        1.665                  1.237
TopVia1 (mA a cut)               0.138                  0.212
Via1 to Via4 (mA a cut)          0.015                  0.023
static drop, VSS                 0.81% (8.7 mV)         0.56% (6.0 mV)
setup, func slow                 +0.568 ns              +0.424 ns
hold, fast                       +0.076 ns              +0.045 ns
clock skew, clk                  0.491 ns               0.557 ns
cells, synthesized and placed    51,883 and 71,006      52,121 and 71,064
global route congestion report   8 edges                9 edges
================================ ====================== ======================

Current densities are at 1.25 times the lines' power in mA/um unless stated, release 1.0's from run ``power-lines`` on its layout. Setup lost 0.144 ns, more than the 0.1 ns that the grid was to leave: the worst path now runs from the labeler's input head to its run window's rank bits, which the 5-bit rank widened, and the same RTL gave +0.787 ns (``grid-test-pins``) and +0.592 ns (``grid-side-regions``) on grids that differ only in the halos, so the spread from one placement to the next is about 0.35 ns. Hold and skew moved within the same spread, and skew keeps 0.043 ns of its 0.6 ns limit. The TopVia1 figure rose at the TopMetal1 straps that the halos facing the corridor gained, and stays at a quarter of its limit.

.. image:: grid-map-release-1.1.png

Not done: the extra DRC rules, the density rules and fill (as at release 1.0); the stream band's west and east edges, where the worst rail now sits, have only the core grid's Metal5.
