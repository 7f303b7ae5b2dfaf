Release 1.3.1
=============

Release 1.3.1 is commit 8c1ec6a. It completes release 1.3 (commit 5207add): the bench case ``bridge_events`` is now in the bench, the reports, the area report, the hold cell count and the trees' timing ran to the end on the release layout, and the README gives this release's figures. The RTL, the constraints, the flow's settings and the layout did not change.

In a clean clone at commit 8c1ec6a, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS (about 25 minutes, while a CI run shared the machine) and ran the whole sign-off with the release bars and then the project's own checks. ``make views``, ``make reports``, ``make hold-cells HOLD_LAYOUT=build/skate_spa/final.odb HOLD_PARASITICS=build/skate_spa/final.spef``, ``make tree-timing``, ``make supply-em SUPPLY_EM_SCALE=1.5243``, ``make picture`` and ``make extra-rules`` followed on the same build. Every one of them ended without error and every check passed. The figures below are from these runs, named ``release-1.3.1`` in ``runs/runs.csv``.

What changed
------------

- The testbench's list of case names takes ``bridge_events``, and ``design.json`` has its bench row ``+test=bridge_events``. The case's files in ``tests/cases/bridge_events`` are those of release 1.3 (``runs/bench-bridge-event.rst``). Sign-off's lock check passes with the new testbench (``files: 0 of 72 locked files are missing or changed``).
- ``scripts/unit_power.tcl`` writes a pin whose net the timer gives as ``NULL`` as a skip line in its dump instead of stopping, and ``scripts/unit_power.py`` counts and names those pins in each window. The report now also stops when its units, top and the spares' row do not sum to report_power's total within 0.004 mW, and gives the spares' share of each window. ``make unit-power-cases``, which CI runs, has a bad case for a total that does not close and a case whose skipped pin must be named.
- The review table has a seventh review with rows R1 to R3.

Is the layout release 1.3's?
----------------------------

The flow and its inputs are those of commit 5207add: the commits after it change the testbench, ``design.json``, the report scripts, their cases and the documents, and none of the files that synthesis and the layout read. The release record of 1.3 kept no checksums of its files, and its build folder was not kept, so the release 1.3.1 files could not be compared with release 1.3's byte for byte. What was compared: every recorded figure of sign-off equals the one in ``runs/signoff.csv``, which run ``signoff-1.3b`` wrote and release 1.3 matched, to the six digits that the file keeps (setup 0.457039 ns, hold 0.051675 ns, 39.7562 mW, wire length 6,186,432 um, 52,468 synthesized cells), and every own check's figure below equals release 1.3's record. The movable area is 1,252,982.91 um^2 in the ECO stage's log; release 1.3's record gave 1,252,981 um^2 from ``make area`` on the ``signoff-1.3a`` layout, whose ECO stage differed. The GDS writes no date (its library dates are zero), so the checksums below can be compared with any later build of this commit::

    cdd44690ecaa226503d1432e329fef996ca362cd3a85de24a790093cbf91e553  final.def
    d8b47b1bfb4ab3d75b4ae9cec3d7dc720d435d7571cb9c61ceffe06c2003ab3c  final.gds
    5fbccb5cbd46bb7923311276ee5b24da4c3bbbd57f39837c036d944e535658f0  final.v
    15275600c1471111eba720e30a942f0f18e1c771f50e2acb89f2a48385924add  synth/skate_spa.v

Since the GDS could not be shown to be release 1.3's, the kit's extra DRC rules were run again on this layout (see below).

Sign-off
--------

The release sign-off ended::

    PASS  lvs          12 of 12 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2009 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty at commit 8c1ec6a. The record check compared the run with ``runs/signoff.csv`` as committed, and every figure was equal at the digits kept. A second whole sign-off with ``--record`` ran afterwards on the same build with an output folder of its own, and wrote the same record (see "Record" below).

Mutants and coverage, before and after the case joined the bench:

======================================== =================================== ===================================
item                                     before (release 1.2, signoff-1.2a)  release 1.3.1
======================================== =================================== ===================================
drawn mutants caught                     29 of 30, 96.7%                     30 of 30, 100%
control mutants caught                   18 of 20, 90%                       18 of 20, 90%
lines covered                            100%                                100%, 1,857 of 1,857
branches covered                         97.7%                               97.719%, 771 of 789
======================================== =================================== ===================================

Release 1.3's record kept no mutant or coverage figures; it states that ``u_blob.event_bridge_b[6]`` still survived there. Here the drawn mutant that inverts it is caught by ``+test=bridge_events``, the only case that queues a bridge on a blob's second pad in the seventh partner event. The two control survivors are those of release 1.2 (``u_labeler.read_pending`` never reset, and the event entry loaded on every clock of its gate) and the README gives the reason that neither changes the function.

The project's own checks on the same layout::

    scan shift passed: 16 chains, 11710 flops, 1585 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11426 sinks (26 on macros), insertion 2.414 ns, earliest 1.968 ns, skew 0.446 ns
    clk: levels 9 to 13, 3326 buffers (sg13g2_buf_2 2694, sg13g2_buf_4 69, sg13g2_buf_8 507, sg13g2_buf_16 56), 198 clock gates
    clk: registers 2.139 to 2.414 ns, mean 2.258, skew 0.275 ns
    clk: macro clock pins' mean 2.000 ns, 0.258 ns before the registers' mean
    axi_clk: 310 sinks (0 on macros), insertion 2.351 ns, skew 0.057 ns
    worst capture hold slack at fast: 0.156 ns in u_bank_odd.u_nominal
    supply electromigration passed
    four-state bench: 12 of 12 cases pass
    largest distance 183.32 um: output15242 (sg13g2_buf_1) at (1092.96, 1778.49), nearest group g79
    spare cells passed

The range checks and the gate checks ran in CI on a clean clone at 8c1ec6a: the range checks passed every one of the 12 bench cases with the index and rank assertions and caught each of the 7 forced index faults (``19 passed, 0 failed``), and the gate checks passed the 12 cases with the new gates forced open and caught each of the 15 forced enable faults (``27 passed, 0 failed``).

Views
-----

``make views``::

    func    setup at slow_1p08V_125C  worst    0.457 ns, ports    0.726 ns, sign-off 0.457, source constraints 0.452 (tolerance 0.174)
    func    hold  at fast_1p32V_m40C  worst    0.052 ns, ports    0.058 ns, sign-off 0.052, source constraints 0.052 (tolerance 0.174)
    shift   hold  at fast_1p32V_m40C  worst    0.044 ns, ports    0.044 ns, sign-off 0.052, source constraints 0.052 (tolerance 0.800)
    capture hold  at fast_1p32V_m40C  worst    0.044 ns, ports    0.044 ns, source constraints 0.052 (tolerance 0.800)
    views: all pass

Reports
-------

``make reports`` ran to the end, the power by unit and the area included::

    group           lines mW  readout mW
    clock              8.317       6.453
    sequential        17.190       9.016
    combinational      5.079       1.247
    macro              8.627       1.489
    total             39.213      18.204
    lines window: 113218 to 255797 ns, 142579 ns and 16396 cycles of clk
    readout window: 255797 to 288685 ns, 32888 ns and 3782 cycles of clk
    11020 of 11710 flip-flops (94.1%) are behind 199 clock gates.
    rail    worst drop    at 1.25 times  place
    VDD     4.25 mV 0.39%    5.31 mV 0.49%  _055163_ on Metal1 at (1271.52, 1432.20)
    VSS     4.64 mV 0.43%    5.80 mV 0.54%  FILLER_443_4252 on Metal1 at (2103.36, 1738.80)
    timing_func_setup               0.457            0.726  u_labeler.u_run_b.rd_data[26]$_DFFE_PP_
    timing_func_hold                0.052            0.058  u_bank_even.u_acc_my.u_macro

The readout draws 18.20 mW against the target of at most 18.5 mW. The reports' netlist run gives 39.21 mW for the lines, against sign-off's 39.76 mW from its own run of the bench; the windows last 16,397.8 and 3,782.4 cycles, as in releases 1.1 to 1.3.

Power by unit
~~~~~~~~~~~~~

From ``unit_power.txt`` of the same run, in mW:

============ ========== ========== ======== ======== ======== ==============
unit         clock tree flip-flops logic    macros   lines    readout total
============ ========== ========== ======== ======== ======== ==============
u_board_ref  0.629      1.805      0.538    0.000    2.972    0.572
u_encoder    0.287      0.958      0.117    0.000    1.362    0.023
u_queue      0.546      1.654      0.737    0.000    2.937    0.715
u_labeler    2.340      5.037      1.564    3.665    12.606   1.806
u_blob       0.859      1.983      0.736    3.668    7.247    0.202
u_bank_even  1.334      2.070      0.802    0.642    4.848    4.023
u_bank_odd   1.298      2.094      0.399    0.651    4.442    3.979
u_records    0.009      0.030      0.020    0.000    0.060    4.895
u_table      0.204      0.246      0.002    0.000    0.452    0.453
u_axi        0.197      0.324      0.000    0.000    0.521    0.521
spares       0.138      0.004      0.003    0.000    0.144    0.146
top          0.476      0.984      0.161    0.000    1.621    0.870
total        8.317      17.190     5.080    8.627    39.213   18.205
report_power 8.317      17.190     5.079    8.627    39.213   18.204
============ ========== ========== ======== ======== ======== ==============

The columns are the lines window's; the last column is the readout's total. The report's own sums close: ``The units, top and the spares' row sum to 39.2128 mW and report_power gives 39.2130 mW, 0.0002 mW apart`` in the lines and 18.2046 against 18.2040 mW, 0.0006 mW apart, in the readout, within the 0.004 mW that it allows for report_power's rounding.

``860 pins were left out of the lines dump because the timer gave their net as NULL``, and the same 860 in the readout. All of them are outputs of spare cells (``Y`` of 516 inverters, NAND and NOR gates, ``X`` of 344 AND-OR, buffer, mux and XOR cells, ten in each of the 86 groups), which are open by design until a fix uses them. Their cells' power is counted; an open output has no load, so the assignment of logic to units does not change. In this run no other pin was skipped, so the pin of ``report_lost`` that stopped release 1.3's reports (as its record states) was not seen again; why the timer gave a ``NULL`` there and not here was not found.

``The spare cells draw 0.1444 mW of the lines' 39.213 mW (0.368%) and 0.1456 mW of the readout's 18.204 mW (0.800%).`` Almost all of it is clock power, 0.138 mW: the 22 spare clock gates sit on the free tree and are clocked in every cycle, and the row carries the buffers below them and their share of the buffers above every gate. Their flip-flops and logic draw 0.007 mW. Release 1.3's record gave the spares as 0.03 mW of the lines' power; how that figure was counted is not stated there, and it is not compared here.

Area
~~~~

``make area`` (part of ``make reports``), with leakage at slow::

    kind                                            cells      area um^2   leakage uW
    synthesized flip-flops                         11,538     733,598.21       38.285
    synthesized logic and clock gates              38,587     367,352.50       19.947
    clock tree buffers and AXI trunk delay          3,384      40,931.05        4.705
    early-leaf delay buffers of the ECO                22         199.58        0.019
    hold cells                                      2,056      24,165.99        2.212
    high-fanout trees                               3,427      31,884.45        3.135
    other placement and repair buffering            6,386      47,867.50        3.898
    tie cells                                         688       4,993.23        0.009
    port buffers                                      255       1,935.96        0.150
    antenna diodes                                     10          54.43        0.000
    movable cells                                  66,353   1,252,982.91       72.362
    placement movable instances area                        1,252,982.91   difference -0.00 um^2
    fixed cells, outside that area                  1,349   2,217,568.18       31.632
      spare cells, placed fixed                     1,334      22,175.60        1.163
      macros and other fixed cells                     15   2,195,392.59       30.469
    Ties: 946 cells drive 6,991 pins, 0 drive nothing.

The spares are placed fixed, so they are outside the placement's movable area and stand in their own row: 1,334 cells (86 groups of twelve logic cells and flip-flops and three ties each, and 22 clock gates with their 22 enable inverters), 22,175.60 um^2 and 1.163 uW. The tie row is the design's own 688 ties; the 946 ties of the last line include the spares' 258. Other buffering by the limit that called it: timing 5,651, fanout 451, capacitance 146, slew 138.

Hold cells and the trees
~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-cells`` on the final layout with its extraction (target at most 2,400)::

    pin served                  cells
    scan data input                45
    data input                    642
    sram pin                     1284
    other                           0
    total                        1971
    0 hold cells on paths with setup slack under 1.0 ns (worst over the scenes)

``make area`` counts 2,056 hold cells, since it also counts the delay cells that other steps named and sorts each cell by the endpoint at the end of its chain.

``make tree-timing`` on the final layout, as the plan's "High-fanout nets and ties" section promises::

    reset core: worst recovery slack 4.227 ns at slow
    reset core: worst removal slack 0.749 ns at fast
    reset axi: worst recovery slack 15.309 ns at slow
    reset axi: worst removal slack 0.459 ns at fast
    tree scan_en: 11909 loads, latency from the root's input 2.942 ns at slow
    tree test_mode: 5 loads, latency from the root's input 0.186 ns at slow
    tree core_reset: 9865 loads, latency from the root's input 2.128 ns at slow
    tree axi_reset: 308 loads, latency from the root's input 0.910 ns at slow

Current density and drop
------------------------

At 1.25 times the lines' power (the own check on the sign-off currents)::

    VDD Metal1 0.2422, Metal5 0.3086, TopMetal1 1.0377 mA/um; TopVia1 0.0818, Via4 0.0181 mA a cut
    VSS Metal1 0.3102, Metal5 0.4424, TopMetal1 1.0120 mA/um; TopVia1 0.1690, Via4 0.0099 mA a cut

At 1.25 times release 1.1's 48.48 mW (``make supply-em SUPPLY_EM_SCALE=1.5243``, which scales sign-off's currents at 39.756 mW)::

    VDD Metal1 0.2953, Metal5 0.3763, TopMetal1 1.2655 mA/um; TopVia1 0.0998 mA a cut
    VSS Metal1 0.3783, Metal5 0.5394, TopMetal1 1.2341 mA/um; TopVia1 0.2061 mA a cut
    supply electromigration passed

The limits are 0.600 mA/um on Metal1, 1.2 on Metal2 to Metal5, 9 on TopMetal1, 0.24 and 0.84 mA a cut. Release 1.3's record gave "0.3102 at 1.25 times 48.48 mW" for Metal1; 0.3102 is VSS at 1.25 times the lines' power, and the figure at 1.25 times 48.48 mW is the 0.378 above. Sign-off's drop is 0.44% (4.75 mV) at the lines' power, 0.55% at 1.25 times and 0.67% at 1.25 times 48.48 mW, scaled linearly as in release 1.2; the limit is 1.6% (2% at 1.25 times).

Kit's extra DRC rules
---------------------

``make extra-rules`` ran sign-off's DRC alone with the kit's extra rules on this layout, in a folder of its own, beside the ``--record`` run and a CI run, and found no marker::

    PASS  drc          3 of 3 items passed, 6248 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The whole target took 104 minutes. The SRAMs' insides are left to the kit, and the density rules were not checked, as in releases 1.2 and 1.3.

Record
------

After the release sign-off, ``signoff run signoff/skate_spa.toml --record --out /var/cache/rel131_record`` ran the whole sign-off again on the same build, in an output folder of its own, and ended::

    SIGNOFF PASS skate_spa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It rewrote ``runs/signoff.csv``, and the file it wrote is byte for byte the one that the commit holds, so the record is this layout's; ``git status`` in the clean clone showed no change to it. The record check is not applicable in a recording run, which is why that run counts 29 checks and the release run 30.

Before and after
----------------

============================================ ============================== ==============================
item                                         release 1.3 (5207add)          release 1.3.1 (8c1ec6a)
============================================ ============================== ==============================
bench cases                                  11 in sign-off's bench         12, with bridge_events
drawn mutants caught                         29 of 30 (release 1.2's run)   30 of 30
setup at slow, hold at fast                  +0.457, +0.052 ns              +0.457, +0.052 ns
capture-mode hold at fast                    +0.156 ns                      +0.156 ns
power over the lines, sign-off               39.76 mW                       39.76 mW, of which spares 0.14
power over the readout, reports              18.20 mW                       18.20 mW, of which spares 0.15
registers' skew, SRAM lead                   0.275, 0.258 ns                0.275, 0.258 ns
all-sink skew, insertion                     0.446, 2.414 ns                0.446, 2.414 ns
movable cells, area                          66,354, 1,252,981 um2 (1.3a)   66,353, 1,252,983 um2
hold cells by make hold-cells                not read                       1,971
Metal1 at 1.25 times 48.48 mW                given as 0.310 (see above)     0.378 mA/um
power by unit, area on the release layout    not completed                  given above
============================================ ============================== ==============================

Missed and open
---------------

These area targets of release 1.3 stay missed, each with its best figure and what limits it:

- Other placement and repair buffering, 6,386 against at most 4,700. That count includes the 3,062 buffers and inverters that synthesis inserted, that timing-driven placement removed and that repair rebuilt, so the target was set on a count whose floor was not measured.
- Movable cells and area, 66,353 and 1,252,983 um^2 against 64,000 and 1,225,000, for the same reason.
- The spare groups take three ties each against a target of two. A group has 23 constant pins and a tie serves at most eight, so three is the floor, and the target of two was below it: this is a target below its floor, not a miss of the design.
