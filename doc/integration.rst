Integration notes
=================

Skate-SPA is delivered as a hard block, ``skate_spa``, for the inspection processor's top level. This document lists what the top level must provide and what it gets. Ports, registers and records are specified in the interface document, and the block's own plan in the block plan.

Views
-----

``make gds`` builds the routed block, and ``make views`` writes the hand-off views into ``build/skate_spa/views/``:

====================== ===========================================================================
File                   Content
====================== ===========================================================================
skate_spa.gds          layout, TopMetal1 and below
skate_spa.lef          abstract with pins, obstructions and the supply pins at the taps
skate_spa_CORNER.lib   timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each
                       written in a session with that corner alone
skate_spa.v            final netlist, with scan stitched
skate_spa.spef         parasitics of the routed block
skate_spa.sdc          the block's constraints for both modes
====================== ===========================================================================

The block is flat, so there is no lower level to time with it.

Outline and pins
----------------

The die is 3,554.40 by 1,840.86 um. Every data and bus pin is on the north edge on Metal2, in the order of ``constraints/skate_spa.pins``: the AXI4-Lite slave and ``irq`` to the west, the height stream in the middle, the record stream to the east, each bus with its least significant bit west and the height lanes in lane order. The height front end and the DMA keep their pins in the same order, so their buses run straight. Clock, reset and test pins are on the west edge, with ``clk`` at mid-height.

Routing layers
--------------

The block uses Metal1 to TopMetal1. TopMetal2 over the block belongs to the chip and carries its supply straps. The chip's signal routing over the block may use TopMetal2 only.

Supply
------

VDD and VSS are each fed at five taps, which are the block's supply pins on TopMetal1: two on the west edge at one quarter and three quarters of the core height, two on the east edge at the same heights, and one at the south edge's center. The chip's TopMetal2 straps must reach each tap with vias.

=========== ====================== ======================
Tap         VDD (x, y in um)       VSS (x, y in um)
=========== ====================== ======================
west, low   37.48, 490.45          50.48, 490.45
west, high  37.48, 1350.40         50.48, 1350.40
east, low   3516.92, 490.45        3503.92, 490.45
east, high  3516.92, 1350.40       3503.92, 1350.40
south       1797.98, 29.98         1772.98, 47.98
=========== ====================== ======================

The block's static drop limit is 2% at 1.25 times its peak power, which is 1.6% at its measured power. The chip's own drop from its bumps to these taps adds to the block's, so the chip's budget for the path to the taps is what remains of its total.

Clocks and resets
-----------------

``clk`` is 115 MHz. ``axi_clk`` must be the divide-by-two of ``clk``'s source from the chip's clock generator, with its rising edges on every second rising edge of ``clk``. The two are timed together, so the chip must balance them at the block's pins within the port skew that the block's timing model shows. ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is synchronized inside the block. They may be asserted independently (interface document, "Resets").

The block's clock insertion from ``clk`` to its registers is about 2.3 ns at slow, and the timing model carries it.

Port budgets
------------

=============== =========================================================
Interface       Budget outside the block, against its clock's mean arrival
=============== =========================================================
hgt_*           3.5 ns in and out, against ``clk``
rec_*           4.3 ns in and out, against ``clk``
s_axi_*, irq    7.8 ns in and out, against ``axi_clk``
every port      16 ns in shift mode, both clocks at 40 ns
=============== =========================================================

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins run at 25 MHz. ``test_mode`` changes only while both resets are asserted. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 in the ``clk`` domain and chain 15 in the ``axi_clk`` domain, each of at most 747 flip-flops. Every clock gate opens with ``scan_en``. In test mode the reset synchronizers pass the reset pins through, and the SRAMs return their registered write data in place of their outputs. The SRAMs' BIST pins are tied inactive, so memory test of the macros is not available through the block's pins.
