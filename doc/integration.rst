Integration notes
=================

Skate-SPA is delivered as a hard block, ``skate_spa``, for the inspection processor's top level. This document lists what the top level gets, what it must provide, and what was and was not checked at release. Ports, registers and records are specified in the interface document, and the block's own design in the block plan.

Views
-----

``make gds`` builds the routed block from a clean checkout, ``make views`` writes the hand-off views into ``build/skate_spa/views/``, and ``make reports`` writes the reports at the peak workload into ``build/skate_spa/reports/handoff/``. Every view comes from the final database of the layout flow, after its ECO stage.

================================ =========================================================================
File                             Content and how it is made
================================ =========================================================================
skate_spa.gds                    layout up to TopMetal1, the routed DEF merged with the kit's cell and
                                 SRAM layouts by KLayout
skate_spa.lef                    abstract written from the final database: the outline, every signal pin,
                                 obstructions over the whole block on Metal1 to TopMetal1, and supply pins
                                 only at the ten taps; ``make views`` checks both
skate_spa_CORNER.lib             timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each
                                 written in a session with that corner alone, from that corner's SPEF
                                 and the functional constraints, without driving cells at the ports
skate_spa.v                      final netlist, scan stitched, fill cells left out
skate_spa_CORNER.spef            sign-off's extraction of the routed block at each corner
skate_spa_func.sdc,              constraints of each mode, generated from the block's own SDC with every
skate_spa_shift.sdc,             port budget a plain number against the routed tree's reference registers,
skate_spa_capture.sdc            one set of budgets for each corner, chosen by ``VIEW_CORNER``
skate_spa.pins                   pin order, north edge west to east, then west edge south to north
skate_spa_pins.csv               every signal pin with its edge, layer, centre and width, from the final DEF
================================ =========================================================================

The timing models hold the functional mode only, with ``test_mode`` and ``scan_en`` at 0. Shift and capture are timed on ``skate_spa.v`` with the corner's SPEF and the mode's SDC. Each corner's SPEF and timing model come from sign-off's own extraction, which scales the wire capacitance by corner, so that the views time as sign-off does; the flow's single extraction read the functional setup at slow 0.22 ns better than sign-off on release 1.2's worst path, which is bound by wire. ``make views`` reads each generated SDC in a fresh timing session that has none of the block's scripts, times the netlist with its SPEF, and compares the worst setup slack at slow and hold slack at fast of each mode with the sign-off figures, within 2% of the mode's period. A plain number gives up the common clock path that the block's own constraints credit to output paths, so output hold in the hand-off SDC reads about 0.1 ns worse than sign-off does.

The timing models, the check and the sign-off all read the kit's own stdcell Liberty at each corner (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``). The OpenROAD flow platform for the kit ships an older revision of it, with the same delay tables but a single capacitance for each input pin where the kit's revision gives a range. A chip that times the block's netlist with that older copy gets its capture clocks later on early paths, and reads the block's functional setup better than the models do: by 0.29 ns on the layout of the first release 1.1 run (run ``kit-liberty-1.1``). The kit's revision is the newer one, and the models follow it.

The block is flat, so there is no lower level to time with it.

Outline and pins
----------------

The die is 3,554.40 by 1,840.86 um, with a core of 3,433.44 by 1,719.90 um. The 275 data and bus pins are on the north edge on Metal2, in the order of ``skate_spa.pins``: the AXI4-Lite slave and ``irq`` to the west, the height stream in the middle, the record stream to the east, each bus with its least significant bit to the west and the height lanes in lane order. The height front end and the DMA keep their pins in the same order, so that their buses run straight. The 38 clock, reset and test pins are on the west edge on Metal3, with ``clk`` at mid-height. ``skate_spa_pins.csv`` gives each pin's place, for the pins opposite.

Routing layers
--------------

The block uses Metal1 to TopMetal1, for signals and for its supply grid. TopMetal2 over the block belongs to the chip, which carries its supply straps there and may route its own signals over the block on TopMetal2 only.

Supply
------

VDD and VSS are each fed at five taps, which are the block's supply pins on TopMetal1 and are fixed in the block's limits: two on the west edge at one quarter and three quarters of the core height, two on the east edge at the same heights, and one at the south edge's centre. The chip's TopMetal2 straps must reach each tap with vias.

=========== ====================== ======================
Tap         VDD (x, y in um)       VSS (x, y in um)
=========== ====================== ======================
west, low   37.48, 490.45          50.48, 490.45
west, high  37.48, 1350.40         50.48, 1350.40
east, low   3516.92, 490.45        3503.92, 490.45
east, high  3516.92, 1350.40       3503.92, 1350.40
south       1797.98, 29.98         1772.98, 47.98
=========== ====================== ======================

Inside the block a TopMetal1 ring joins the taps, TopMetal1 straps run north to south every 50 um a net, Metal5 straps run east to west every 14 rows, and the cell rails on Metal1 join the TopMetal1 straps through stacked vias. The SRAMs' Metal4 supply pins are crossed by Metal5 straps every 24 um. Every macro halo that faces cells holds a TopMetal1 strap of each net, and the SRAM and core Metal5 straps that end at the halo are drawn across it to that strap, so that the macro rows' horizontal current crosses the halos on Metal5. Between the ring and the outermost macros, where the side taps' current turns, a further Metal5 strap runs in every second row, up to 250 um in. The block's power is taken while the workload field's lines stream, from the first accepted height to the last: 44.75 mW at slow in sign-off at release 2.3 (run ``release-2.3``). The readout that follows draws 20.67 mW by ``make reports`` and is not the peak. The block's static drop at that power is 0.52% of the supply (5.63 mV, VSS), measured with the taps held at the supply, and at 1.25 times the power 0.63% (6.82 mV, VSS, ``make reports``). The block's limit is 2% at 1.25 times its power; the chip's own drop from its bumps to the taps adds to the block's, so the chip's budget for that path is its total less the block's 0.63%. Every grid wire and via carries at most 0.67 of its derated DC limit at 1.25 times that power (Metal1, 0.403 of 0.600 mA/um on one VSS rail, ``make supply-em``, run ``release-2.3``). Most flip-flops are behind clock gates, so the supply current follows the work: a chip that sizes its own grid for the block should take the lines' power, not the readout's.

Power by unit
-------------

``make reports`` also writes ``unit_power.txt``, the power of the workload field's lines and of its readout by unit and by clock gate. Each window's activity is read as for the power reports, every instance's power is given to a unit, and the columns must add up to report_power's Clock, Sequential, Combinational and Macro groups of the same window within 0.001 mW. Registers, memories and clock gates belong to the unit whose instance name they begin with (``u_labeler`` and the like), and those that carry no unit's name, such as the reset synchronizers, to the top. A logic cell belongs to the unit whose registers, memories or gates its output reaches through the fewest cells, and where units tie, to the one with the most inputs reached there. A clock buffer below a clock gate belongs to the gate's unit, and a buffer above every gate is shared equally over the clock pins of registers, memories and gates that it drives. For each window the report gives the length in cycles of ``clk`` and the energy of one field, and for each gate the flip-flops behind it and its enable's duty (time high over the window, from the window's SAIF). It also counts by unit the flip-flops that no gate covers, with their power and their share of the clock buffers above the gates. On release 1.1's layout these flip-flops and that share draw 27.0 of the readout's 36.5 mW (run ``power-units-1.1``); on release 1.2's, 4.2 of 18.2 mW.

Clocks
------

``clk`` is 125 MHz (8.0 ns) from release 2.0, and was 115 MHz (8.695 ns) up to release 1.4; ``axi_clk`` is 62.5 MHz (16.0 ns) from release 2.0. The views' SDC of the functional mode gives these periods, and scan shift and capture run at 25 MHz (40 ns). ``axi_clk`` must be the divide-by-two of ``clk``'s source from the chip's clock generator, with its rising edges on every second rising edge of ``clk``. The block times the two clocks together, so the chip must deliver both with the phase that they have at the generator, and balance them at the block's pins within the port skew that the timing models show. Inside the block ``axi_clk`` is delayed by buffers on its trunk to the insertion of ``clk``.

=============== ================ ================ ===================================================
Corner          ``clk``          ``axi_clk``      Source
=============== ================ ================ ===================================================
slow_1p08V_125C 2.384 ns         2.422 ns         late arrival at the port budgets' reference register
typ_1p20V_25C   1.540 ns         1.552 ns         the same
fast_1p32V_m40C 1.050 ns         1.074 ns         the same
=============== ================ ================ ===================================================

The reference registers are those nearest the mean arrival at the registers on port paths, as the block's own constraints choose them, with sign-off's parasitics of the corner; ``make views`` writes them with the generated SDC (release 2.3, the port delays less the budgets).

The skew at the registers that sit at ports is at most 0.123 ns for ``clk`` and 0.045 ns for ``axi_clk`` at slow in the functional mode (sign-off, run ``release-2.3``), and the timing models carry each port's arcs against the routed tree.

Port budgets
------------

=============== =========================================================
Interface       Budget outside the block, against its clock's mean arrival
=============== =========================================================
hgt_*           3.5 ns in and out, against ``clk``
rec_*           4.3 ns in and out, against ``clk``
s_axi_*, irq    7.8 ns in and out, against ``axi_clk``
every port      16 ns in shift and capture mode, both clocks at 40 ns
=============== =========================================================

The generated SDC turns these budgets into plain delays against each corner's routed clock arrival.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is synchronized inside the block in its own clock domain. They may be asserted independently, in any order, and need no sequencing between them (interface document, "Resets"). Both clocks must run while a reset is released, for the synchronizers to pass it. After ``rst_n`` is released the core clears its pad accumulators and nominal table in at most 520 ``clk`` cycles, during which ``STATUS.INIT`` is 1.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins run at 25 MHz. ``test_mode`` changes only while both resets are asserted. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 in the ``clk`` domain, fourteen of 783 flip-flops and one of 780 with the spare flip-flops (release 2.3), and chain 15 in the ``axi_clk`` domain with 310. The chains are ordered by the clock tree, so their order differs from the placed design's. Every clock gate opens with ``scan_en``. In capture, ``test_mode`` is 1 and ``scan_en`` 0: the reset synchronizers pass the reset pins through, and each SRAM wrapper returns its registered write data in place of the SRAM's output, so that the logic around the SRAMs is tested through the chains. The SRAMs' BIST pins are tied inactive, so memory test of the macros is not reachable through the block's pins.

Spare cells
-----------

The block holds spare cell groups for a later fix in the metal and via layers alone. Their instance names are ``spare_g<NN>_<function><k>``, and each group holds two two-input NAND gates, two two-input NOR gates, two inverters, an AND-OR (a21o), a 2:1 mux, an XOR, a buffer of drive 4, two scan flip-flops with reset, their clock gate with its enable inverter, and three ties. The logic cells' inputs are tied and their outputs open. The flip-flops are on the scan chains, clocked from ``clk`` through the group's gate, which opens in shift and while the core reset is asserted. Every logic cell lies within 200 um of a group's center. The block plan ("Spare cells") gives the mix, where the groups stand and how a fix is mapped onto them, and ``make spare-cells`` prints every group with its center and checks the mix, the distances and the connections.

Metal fill and density
----------------------

The block contains no metal fill and no decap cells, and its density was not checked. Fill and the density rules are left to the chip, which fills the block's area together with its own.

Checked at release
------------------

The release sign-off of release 2.3 ran every check of the sign-off command on this layout, and every check passed except the goal of the summary bound, which the block misses on fields whose last beats carry much labeler work (block plan, "Flow control"): function, logic, timing in the functional and shift modes at the slow, typical and fast corners with extracted parasitics and 5% OCV, electrical limits, placement, routing, antennas, the supply grid, power and static drop, and the kit's DRC and LVS decks. The project's own checks ran on the same layout: scan shift through all chains, a four-state reset simulation, every bench case in four states, clock insertion and skew over every sink and at the registers, the clock trunk rule, capture-mode hold of the SRAM bypass, and supply current density. Every bench case also ran with the clock gates added at release 1.2 forced open and an assertion on each gate's enable (``make gate-checks``). The kit's extra DRC rules ran once on the release build (``make extra-rules``, 862 rules, 63 minutes with one core for each deck) and found no marker; the SRAM macros are black boxes there, as in the release's DRC. The README's table gives every figure with its run.

Not run: the density rules and metal fill, the timing of the capture mode by the sign-off command (the project's own check covers its hold), and any check of the chip's side of the interface. The SRAM timing comes from the kit's Liberty views of the macros, and the power and drop figures rest on the activity of the workload field's lines without glitches, so they are estimates.
