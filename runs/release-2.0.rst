Release 2.0
===========

Release 2.0 is commit 326c1b1, the 125 MHz grade: revision 2's function built again on all layers with ``clk`` at 8.0 ns and ``axi_clk`` at 16.0 ns. In a clean clone at that commit, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS, ran the whole sign-off with the release bars and then the project's own checks. ``make views reports``, ``make hold-cells HOLD_LAYOUT=build/skate_spa/final.odb HOLD_PARASITICS=build/skate_spa/final.spef``, ``make tree-timing``, ``make picture`` and ``make extra-rules`` followed on the same build (``make area`` and ``make supply-em`` ran inside ``make reports`` and the own checks). Every one ended without error. The figures below are from these runs, named ``release-2.0`` in ``runs/runs.csv``. CI from a clean clone with an empty home at the same commit passed in 27 minutes (run ``ci-326c1b1``).

Checksums of the build::

    770923d098d86d5cf431af62a7206b3a91735bab7512f4e723a0a9ab785fa74a  final.def
    e86b2697cf2aad56ca39fc10d21535786e3dff8e1bce9e3c50635e6949d9ce35  final.gds
    513eceac7c66736fab01f828a9c9b8ca85bad0cda070281e3fecb67c07359ea4  final.v
    5593b8b59ccb1d1dcc84dfc629004f325afdd99e440cccf5752cc99ce96a7699  synth/skate_spa.v

The synthesized netlist has the checksum of full passes 1 and 2.

Sign-off
--------

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1524 s
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=52347 ... cell_area_um2=1.2857e+06 wire_length_um=6.1154e+06 power_mw=43.809 period_ns=8 setup_slack_ns=0.32214 hold_slack_ns=0.058409 ...
   SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` as committed, which full pass 2 wrote; every figure lay within its 2%. No ``--record`` run followed on the release build. Mutants: drawn 100%, control 90% (the two survivors of earlier releases); coverage: lines 100%, branches 98.11%.

Own checks::

    scan shift passed: 16 chains, 11740 flops, 1589 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11456 sinks (26 on macros), insertion 2.531 ns at u_bank_odd.r[90]$_DFF_PN0_/CLK, earliest 2.116 ns at u_bank_even.u_acc_vol.u_macro/B_CLK, skew 0.415 ns
    clk: registers 2.261 to 2.531 ns, mean 2.365, skew 0.270 ns
    clk: macro clock pins' mean 2.184 ns, 0.181 ns before the registers' mean
    axi_clk: registers 2.139 to 2.233 ns, mean 2.188, skew 0.094 ns
    clock_trunk passed
    worst capture hold slack at fast: 0.119 ns in u_bank_even.u_acc_mx
    Metal1     worst   0.3438 mA/um against 0.600, 0.44 um wide, at (327.29, 997.92)
    supply electromigration passed
    four-state bench: 12 of 12 cases pass
    build/skate_spa/final.def: 89 spare groups, 1381 spare cells, 22957.6 um2 of spares (258.0 a group)
    largest distance 184.29 um: _070597_ (sg13g2_a22oi_1) at (3154.08, 398.79), nearest group g37
    spare cells passed

The clock checks read sign-off's own extraction of the layout. Scan chains: 15 core chains of 762 flip-flops and the AXI chain of 310.

Views and reports
-----------------

``make views``: ``views: all pass``; func setup +0.322 ns (ports +1.072 ns), func hold +0.059 ns, shift and capture hold +0.059 ns; the functional SDC gives 8.0 and 16.0 ns, shift and capture 40 ns.

``make reports``::

    group           lines mW  readout mW
    clock              9.647       7.438
    sequential        18.639       9.861
    combinational      5.601       1.291
    macro              9.373       1.615
    total             43.260      20.206
    VDD     4.88 mV 0.45%    6.10 mV 0.57%
    VSS     5.40 mV 0.50%    6.74 mV 0.62%

The readout draws 20.21 mW against 21.0 mW. Sign-off's lines power is 43.81 mW and its drop 0.51% (5.52 mV).

``make hold-cells``: 2,609 (SRAM pins 1,683, data inputs 836, scan data inputs 85, other 5); 16 on paths under 1 ns of setup slack, all on read registers of run-line buffer A, where the capture mode's bypass needs hold. ``make tree-timing``: core reset recovery 3.851 ns at slow and removal 0.471 ns at fast, AXI reset 13.850 and 0.418 ns.

Kit's extra DRC rules (``make extra-rules`` on this build, 101 minutes)::

    PASS  drc          3 of 3 items passed, 6051 s
            note: density was not checked

Before and after
----------------

================================ ================================= =================================
item                             release 1.4 (base, 8.695 ns)      release 2.0 (8.0 ns)
================================ ================================= =================================
setup at slow, hold at fast      +0.457, +0.052 ns                 +0.322, +0.058 ns
capture-mode hold at fast        +0.156 ns (base), +0.153 (rev. 2) +0.119 ns
power, lines (sign-off)          39.76 mW (rev. 2 39.82)           43.81 mW
power, readout (reports)         18.20 mW (rev. 2 18.26)           20.21 mW
drop at the lines' power         0.44% (4.75 mV)                   0.51% (5.52 mV)
Metal1 at 1.25 times, VSS / VDD  0.310 / 0.242 mA/um               0.344 / 0.250 mA/um
insertion, skew over all sinks   2.414, 0.446 ns                   2.531, 0.415 ns
registers' skew, SRAM lead       0.275, 0.258 ns                   0.270, 0.181 ns
synthesized cells                52,468                            52,347
synthesized flip-flops, logic    11,538, 38,587                    11,562, 38,474
movable cells, area              66,353, 1,252,983 um2             66,922, 1,262,697 um2
clock tree, trims                3,384, 22                         3,304, 134
hold cells (make hold-cells)     1,971                             2,609
high-fanout trees, other buffers 3,427, 6,386                      3,440, 6,396
flip-flops on chains, chains     11,710, 16 (core chains of 760)   11,740, 16 (core chains of 762)
spare groups                     86                                89
================================ ================================= =================================

The release 1.4 figures are its base's, release 1.3.1's layout (``runs/release-1.3.1.rst``); its ``make area`` figures by unit were taken again with this tree's area report on release 1.4's build. Synthesized cells by unit (flip-flops and logic), release 1.4 then release 2.0: u_board_ref 1,008/4,759 and 1,008/4,602; u_encoder 198/187 and 198/197; u_queue 1,927/2,723 and 1,927/2,752; u_labeler 2,119/9,528 and 2,121/9,839; u_blob 962/3,100 and 962/2,997; u_bank_even 1,755/6,708 and 1,755/6,628; u_bank_odd 1,755/5,294 and 1,755/5,106; u_records 1,123/4,694 and 1,123/4,738; u_table 160/308 and 160/292; u_axi 185/447 and 185/450; top 346/838 and 368/872. The labeler's two flip-flops are revision 2's flags; the top's 22 are the grade's registers.
