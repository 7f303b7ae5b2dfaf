Area by kind, release 1.2
=========================

``make area AREA_DIR=/var/cache/skate_spa_rel12/skate_spa`` ran on the build of release 1.2 with four threads, reading that build's ``final.def``, ``final.odb``, ``synth/skate_spa.v`` and placement logs, the platform's cell and SRAM LEF files and the slow Liberty of the cells and SRAMs. The report went to this worktree's own build folder, and the release build was only read. The whole target took 46 s, of which the layout session for the slacks took about 20 s.

Every placed cell was given a kind, and the movable cells' area equals the figure that the ECO stage's detailed placement printed, 1,271,070.66 um^2, to the hundredth. That figure counts the 69,993 placed standard cells. The 15 macros are fixed and fall in the placement's fixed area of 2,225,098.51 um^2, which is their LEF area of 2,195,392.59 um^2 rounded out to whole rows and sites. Fill and decap are left out of both, since the ECO stage removes its fill before it places.

Kinds
-----

Leakage is the slow Liberty's cell leakage at 1.08 V and 125 C.

========================================== ====== ============ ==========
kind                                       cells  area um^2    leakage uW
========================================== ====== ============ ==========
synthesized flip-flops                     11,538 733,737.92   38.311
synthesized logic and clock gates          37,868 359,283.86   19.200
clock tree buffers and AXI trunk delay     3,184  38,969.68    4.512
early-leaf delay buffers of the ECO        130    1,179.36     0.115
hold cells                                 2,952  33,599.06    3.088
high-fanout trees                          3,862  28,197.59    2.121
other placement and repair buffering       6,304  45,869.85    3.592
tie cells                                  3,903  28,326.41    0.051
port buffers                               239    1,836.17     0.144
antenna diodes                             13     70.76        0.000
movable cells                              69,993 1,271,070.66 71.133
macros (fixed)                             15     2,195,392.59 30.469
========================================== ====== ============ ==========

The layout holds no spare, tap or well cells, and 169,345 fill cells and no decap. Of the 70,008 cells and macros, 49,421 are synthesized instances and 20,587 were added. The 3,062 synthesized instances that the layout no longer holds are 1,611 buffers, 1,449 inverters and two tie cells.

The counts by the names that each step gives its cells are the older ones: placement and setup repair (``rebuffer``) 9,055, slew, capacitance and fanout repair (``fanout``, ``load_slew``, ``max_cap``) 1,111, hold 2,952, port buffers 239, clock tree 3,184 and 130 trim cells. The kind table differs from them in one place only. The 3,862 buffers and inverters of the four high-fanout trees are taken out of the two repair kinds, which leaves 6,304. The port buffers of ``scan_en`` and ``test_mode`` stay port buffers. The 2,952 hold cells are the 2,844 named ``hold`` and 108 delay cells under other names (63 ``input``, 42 ``rebuffer``, 2 ``load_slew`` and 1 ``output``), which are not counted as port or repair buffers.

Hold cells serve 1,652 SRAM input pins, 1,173 data inputs and ports, 51 scan data inputs and 76 other pins, each cell counted once by the endpoint at the end of its buffer chain.

High-fanout trees
-----------------

The trees are found from their roots through added buffers and inverters. The reset roots are the synchronizers' bypass muxes, found as the cell behind each reset pin whose tree reaches the most reset pins.

========== ======================= ============= ======= ====================================================
tree       root                    pins reached  buffers names
========== ======================= ============= ======= ====================================================
scan_en    pin ``scan_en``         11,715 SCE    2,030   1,919 ``rebuffer``, 110 ``fanout``, 1 port buffer
test_mode  pin ``test_mode``       16            14      7 ``rebuffer``, 6 ``load_slew``, 1 port buffer
core reset ``u_core_rst.u_bypass`` 9,843 RESET_B 1,754   1,557 ``rebuffer``, 140 ``fanout``, 57 ``load_slew``
AXI reset  ``u_axi_rst.u_bypass``  308 RESET_B   66      55 ``rebuffer``, 6 ``load_slew``, 5 ``fanout``
========== ======================= ============= ======= ====================================================

The trees take 28,198 um^2, about 2.2% of the movable area. Most of their cells carry the names of timing-driven placement's buffering.

Nets with the most other buffering
----------------------------------

Fanout is the synthesized net's, directly and through the synthesized buffers that the layout no longer holds. Loads are the pins that its buffers reach now, and the box is theirs. Slack is the worst setup slack at slow in the func mode through the driver, with parasitics estimated from placement in ``final.odb``: with the net's repair buffers removed, and as the layout stands.

========================== ============================== ====== ===== ========= ======= ====== ===== ====================
net                        driver                         fanout loads box um    buffers slack  final limits
========================== ============================== ====== ===== ========= ======= ====== ===== ====================
``_020836_``               nand2_1                        3/516  516   483x454   96      -9.824 1.865 timing 86, fanout 10
``_000523_``               ``u_records.next_pad[0]`` flop 7/346  347   2988x1092 76      0.969  2.095 timing 67, fanout 9
``_003449_``               or2_1                          8/634  345   618x416   55      -3.667 1.455 timing 53, fanout 2
``_021211_``               inv_1                          1/1    256   293x370   41      -3.667 1.576 timing 39, fanout 2
``_004329_``               and4_2                         8/129  175   395x1005  40      1.223  1.349 timing 33, fanout 7
``_002801_``               nand2_2                        8/94   186   807x355   35      1.337  1.874 timing 34, fanout 1
``_004343_``               and3_1                         8/174  174   442x1108  35      0.744  2.031 timing 33, fanout 2
``_021142_``               inv_1                          8/50   150   165x200   24      -3.667 1.886 timing 23, fanout 1
``_001836_``               nand2b_2                       7/74   74    568x321   22      0.902  0.717 timing 19, fanout 3
``u_blob.hist_load[2]``    flop                           8/110  111   194x212   22      1.268  3.178 timing 18, fanout 4
``u_encoder.beat_join[0]`` flop                           6/106  107   504x336   22      -2.379 1.248 timing 19, fanout 3
``_002790_``               and2_1                         7/109  109   204x189   21      2.641  3.725 timing 19, fanout 2
``u_bank_even.s1_valid``   flop                           7/101  102   2173x507  21      -0.076 1.916 timing 20, fanout 1
``_001866_``               or2_2                          6/55   71    605x333   20      1.091  1.220 timing 20
``_001862_``               and3_2                         8/79   79    616x318   19      1.200  1.090 timing 19
``_001872_``               and3_2                         7/79   79    621x340   19      1.063  1.245 timing 19
``_002982_``               nand2b_1                       7/74   102   358x643   19      1.128  1.046 timing 16, fanout 3
``_023723_``               nor2b_1                        6/127  127   108x200   19      -3.325 2.445 timing 18, fanout 1
``u_blob.stage_valid[0]``  flop                           8/97   98    1908x212  19      1.115  1.987 timing 18, fanout 1
``_001782_``               nor3_1                         4/79   79    563x374   18      0.544  0.974 timing 17, fanout 1
========================== ============================== ====== ===== ========= ======= ====== ===== ====================

All but one of these nets had a fanout of 50 to 634 in synthesis behind synthesized buffers, which placement removed and then buffered again under its own names. The exception, ``_021211_``, drives one pin in the synthesized netlist and 256 now, which was not traced further. The name tells only that ``rebuffer`` cells come from timing-driven placement or setup repair, not whether a slew, capacitance or fanout limit or a path called them. The slack without them is negative on seven of the twenty nets, down to -9.82 ns at a nand2_1 driving 516 pins.

The slack session removed 441 of the 575 listed buffers. ``remove_buffers`` takes out buffers only, so the inverter pairs of these trees stayed in place. The buffers of all twenty nets were removed together, so each figure holds the others' removal too. The three nets at -3.667 ns most likely lie on one path.

Ties
----

The 3,903 tie cells drive 5,013 pins, and 114 of them drive nothing. Pins per tie:

======= ===== == == == == == == ===
pins    1     2  3  4  5  6  7  8
======= ===== == == == == == == ===
ties    3,581 15 8  13 10 7  6  149
======= ===== == == == == == == ===

Not done
--------

The slack before buffering was not taken with the inverters removed or net by net, and the slack of the placement before its buffering (``7_place_detail``) was not read. The unit of synthesized logic follows the rule of the power report by unit (the unit of the registers that its output reaches first), and only flip-flops take their unit from their names.
