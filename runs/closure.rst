Closure of the frozen design
============================

The runs below took the frozen design of run ``signoff-first`` through the open items that it left. Each item has its cause, the fix and the figures before and after. Layouts were judged with ``signoff run --only`` groups between runs; the figures of the last column come from the whole sign-off run ``signoff-closure``, ``make signoff`` in a clean clone at commit 9496369, which ended in SIGNOFF PASS with 29 checks.

Clock trunk of ``axi_clk``
--------------------------

``make clock-trunk`` on the layout of ``signoff-first`` found two wires of 0.20 um width and 1.04 um length on the ``axi_clk`` trunk. The router tapers every net with a non-default rule to the default width over up to 0.84 um from each pin access point, and with the 0.1 um line-end extensions such a piece is 1.04 um long. A trial that aligned the first delay buffer with the pin, widened the pin to 0.4 um and spaced the delay buffers along one row still left 1.04 um and 1.52 um tapers on every delay net, so alignment and pin width do not cure it. The flow now puts the rule on every net from each clock pin through buffers of one load to the first net that branches (three nets for ``clk``, twelve for ``axi_clk`` with its ten delay buffers in the closure layout), and after detailed routing redraws each tapered path on the rule and routes again to clear the spacing that the wider metal takes. A reroute can taper a net again, so the flow repeats this up to four times; what the last round leaves tapered are pieces of 1 um or less, which the check allows at pin accesses. The check follows the same nets, and two new bad cases (a delay net without the rule, a tapered pin access) fail as they should.

=============================== ========================== ==========================
Figure                          signoff-first              closure layout
=============================== ========================== ==========================
trunk nets checked              2                          15
wires off the rule over 1 um    2 (1.04 um)                0
``make clock-trunk``            open                       pass
=============================== ========================== ==========================

Register names for the RTL comparison
-------------------------------------

The ``[[retimed]]`` entry of ``u_labeler.*`` and ``u_blob.*`` was not true: synthesis kept all 11,507 registers (its register record lists each as kept). ``signoff run --only rtl`` without the entry reported that 510 RTL registers had no partner, such as ``u_labeler.slot_label[17]``, and that 466 netlist registers had none, such as ``u_labeler.slot_label[1][8]``. The sign-off check reads the RTL with the bits of an unpacked array counted over the whole array (``slot_label[17]`` is bit 8 of element 1), while synthesis named them by element and bit. With synthesis naming array bits by flat index as well, ``--only rtl`` on the placed netlist passed with the entry removed:

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 828 of 39071 compare points rest on 20000 random cycles

The 828 points are the pad banks' products and sums, which the proof leaves to the random runs; none is unmatched. The flat naming took synthesis from 50,682 to 51,898 cells (3,123,367 to 3,131,410 um2), because more arrays are mapped as memories.

Summary bound at the end of a field
-----------------------------------

A new case ended a field with a comb merging into one blob on the last line, three lookups through eight-step parent chains, a bridge and five segments on the last beat. Its summary came 98 cycles after the last beat, against 24. The plan had counted a parent step as one cycle and spread a segment's work over its beats; the RTL spends four cycles a parent step and starts a segment only at the beat that closes it, and the queue holds ``hgt_ready`` by segments only. The RTL stays as it is: the plan now counts each item in the cycles that the labeler spends, at the closing beat, and states the condition for the line budget and the summary bound as at most 4 cycles of work waiting after any beat. Walks longer than one parent step stay exact but fall outside the two limits, which the plan says. The workload run now streams three fields at the heaviest end that the condition allows after its own field, and its figure is the worst of the four.

=============================== ========================== ==========================
Figure                          before                     after
=============================== ========================== ==========================
summary cycles, workload field  16                         16
worst over qualifying fields    16 (workload only)         20 (``bench_summary_cycles``)
deep-walk case (outside)        not run                    98 cycles, listed in S2
=============================== ========================== ==========================

Surviving mutants
-----------------

A pad of 675,840 area units and one of 190 M volume units, each just over its overflow threshold, kill the two record-divider mutants. A union that ends a segment's join list on a run that goes on past it, just before a line's last beat, kills the list-done mutant (21 cycles against 25). A core reset swept over every cycle of a table read and write kills both table-port mutants, and found that a reset 23 or more cycles after the address handshake still returned OKAY with correct data, where the interface had promised SLVERR for every access in flight. The interface now states that window (row S7 of the review table) and the bench checks it.

=============================== ========================== ==========================
Figure                          before                     after
=============================== ========================== ==========================
mutants, all modules            28 of 30                   30 of 30
mutants, control logic          17 of 20                   20 of 20
line coverage                   99.5%                      100%
branch coverage                 98.1%                      98.65%
=============================== ========================== ==========================

Margins
-------

Clock skew. The earliest sinks are SRAM clock pins and the latest are registers behind clock gates of the pad banks. The tree builder met its bound of 0.35 ns and reported that routing may add about 0.1 ns. A round of ``repair_clock_tree`` on the routed layout was taken back, because it broke hold by 0.029 ns. Delaying the SRAM clock pins would trade setup, since the worst setup path runs from an SRAM read port (``u_blob.u_blob_lo.u_macro/B_DOUT[21]``, +0.44 ns in one trial), so the SRAM lead stays. The closure layout has 0.491 ns of skew by ``make clock-tree``, a margin of 0.109 ns.

Hold. The worst hold paths are crossings from ``axi_clk`` registers to ``clk`` registers and SRAM data pins at fast. Padding hold in an ECO on the routed layout to 0.1 ns added 2,919 hold buffers, mostly on scan data inputs, and its reroute broke an antenna rule at an SRAM address pin (ratio 228 against 200) and a capacitance limit (320.7 fF against 300). The hold margin therefore moved to the repair on global routes (0.15 ns there), and repair keeps 15% of the capacitance limit in hand because sign-off times the slow corner at 1.12 times the extracted capacitance. Sign-off's hold is +0.076 ns at fast, about the same as before, for some 3,000 more hold buffers; the routed layout loses about 0.05 ns of hold against the global routes.

Supply current density. The Metal1 rails at 86% in ``signoff-first`` were read at a power averaged over the whole workload run, configuration and readout included (36.88 mW). Over the workload field alone, which the power check now takes, the block draws 45.3 mW, and the rails of the channel between the two south macro rows carry up to 0.832 mA/um at 1.25 times against 0.600. Along such a rail the via stacks of each strap column exchange 30 to 90 uA, while the rail carries up to 0.29 mA between columns: the channel is the nearest horizontal path to the low side taps past the macro rows, and the whole east end of the channel draws only 0.33 mA itself. Three changes were tried. Metal5 straps every 8 rows instead of 14 took the worst rail from 0.62 to 0.57 mA/um (at the power of the whole run) and cost 0.08 ns of setup to the routes. The 58 VSS straps that the grid generator had cut off from the south ring were drawn down to it, which is kept (drop 0.76% at 45.3 mW) but left the rails as they were. Metal5 straps every second row in the two channels between macro rows took the worst rail from 0.832 to 0.617 mA/um, still over the limit, and cost the routes so much that setup fell to +0.022 ns and hold to +0.013 ns, so it was not kept. The item stays open in ``signoff/pending`` with the figures of the closure layout.

=============================== ========================== ==========================
Figure                          signoff-first              closure layout
=============================== ========================== ==========================
skew, all clk sinks, slow       0.570 ns                   0.491 ns
SRAM lead over registers        0.27 ns                    0.23 ns (flow's figure)
hold, fast                      +0.073 ns                  +0.076 ns
setup, slow                     +0.530 ns                  +0.568 ns
power, workload                 36.88 mW (whole run)       45.29 mW (field alone)
Metal1 at 1.25 times            0.517 of 0.600 (86%)       0.832 of 0.600 (139%)
=============================== ========================== ==========================

Cells added in layout
---------------------

``scripts/layout_cells.py`` sorts the cells that placement, the tree and repair add, by the names each step gives them. The closure layout has 71,021 placed cells (fill left out): 48,865 of the 51,899 synthesized instances, the others (mostly the synthesized tie cells) replaced, and 22,156 added. Of the added cells, the buffering that timing-driven global placement does on its own is the largest share (the ``rebuffer`` cells). A placement with that buffering turned off left 456 slew, 161 fanout and 177 capacitance violations, which the following repair mended with 6,638 buffers on 2,602 nets, at -0.362 ns of setup against +0.508 ns. The violations that remain without it show that these buffers serve slew, capacitance and fanout limits, and they keep 0.87 ns of setup, so the placement keeps them. Which nets draw most of them was not read net by net. The hold buffers are the second share: of the pins that they drive, 3,276 are scan data inputs, 1,193 data inputs, 687 SRAM pins and 1,160 further hold buffers.

=================================== ========= =======
Kind                                Cells     Share
=================================== ========= =======
placement and setup repair          8,813     39.8%
hold buffers                        5,931     26.8%
tie cells                           3,948     17.8%
clock tree and trunk delay          2,303     10.4%
slew, capacitance and fanout repair 955        4.3%
port buffers                        193        0.9%
antenna diodes                      13         0.1%
=================================== ========= =======

Not run: the kit's extra DRC rules and the density rules.
