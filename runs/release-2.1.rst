Release 2.1
===========

Release 2.1 is commit 809f658: revision 2's function at 125 MHz with the labeler's two mends, the root of an unkept segment's union kept in use and the work of long segments and passed-over runs done as the line arrives (block plan, "Label recycling" and "Flow control"). In a clean clone at that commit, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the design from synthesis to GDS, ran the whole sign-off and then the project's own checks. ``make views reports``, ``make hold-cells HOLD_LAYOUT=build/skate_spa/final.odb HOLD_PARASITICS=build/skate_spa/final.spef``, ``make tree-timing`` and ``make picture`` followed on the same build. Every one ended without error. The figures below are from these runs, named ``release-2.1`` in ``runs/runs.csv``. The release is not signed off: sign-off gave SIGNOFF OPEN, with the goal of the summary bound open.

Checksums of the build::

    3ea54505a523b7c54517026206e24d51a19082bd1647b5e5a856e3f44b8a734e  final.def
    b96019800885b78ae83415e4df67e15c2678d2c46d3ac3b1089822418cd76f84  final.gds
    3fb98b42f1aae3f51c668d7b682dee25625c794df402f39aa4a0ff5472799c5a  final.v
    dc3296fdbb73748776c3cf65a92d274ed162df2ab65b47f9dce89b3d6d94c58b  synth/skate_spa.v

The build of run ``eco-capacitance``, on the same tree before it was committed, gave the same DEF and GDS checksums; the kit's extra DRC rules ran on that build.

Freeze and full passes
----------------------

The RTL was frozen at commit fc77df5 once every bench run passed with line cycles 1,024, 512 segments a line and a readout of 3,766 cycles, as at release 2.0. Its first layout reached +0.237 ns of setup and +0.103 ns of hold at global routing (run ``labeler-gr``). The whole sign-off on it (run ``full-pass-3``) failed electrical on one repair buffer, a buf_1 that drove 301.6 fF on its routed wire against 300 fF, which the ECO stage's first round had measured on estimated wires. The ECO stage's second round now sizes up every driver still over its limit on the extracted layout (commit 809f658); on the same tree it sized that buffer up and sign-off's electrical and slack checks passed (run ``eco-capacitance``).

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 572 s
           note: survivor 28 (all): rtl/run_labeler.sv:456: 'go && complete' stuck at 0 in 'list_done <= 1'b1;', in the logic of u_labeler.list_done
           note: survivor 95 (control): rtl/run_labeler.sv:757: u_labeler.read_pending is never reset
   PASS  lvs          12 of 12 items passed, 903 s
   PASS  drc          3 of 3 items passed, 946 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail bench_max_summary_cycles: 46 (at most 24) [open: ...]
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=52625 ... power_mw=42.926 period_ns=8 setup_slack_ns=0.396 hold_slack_ns=0.094067 ...
   SIGNOFF OPEN skate_spa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Drop 0.452% (VDD) and 0.487% (VSS, 5.26 mV) at 42.93 mW; port registers' skew at slow 0.094 ns (``clk``) and 0.113 ns (``axi_clk``). Mutants: drawn 96.7% (29 of 30), control 95% (19 of 20); coverage: lines 100%, branches 98.13%.

Own checks::

    scan shift passed: 16 chains, 11757 flops, 1593 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11473 sinks (26 on macros), insertion 2.494 ns at u_bank_even.u_acc_mx.rd_data[16]$_DFF_P_/CLK, earliest 2.029 ns at u_labeler.u_parent.u_macro/A_CLK, skew 0.464 ns
    clk: registers 2.234 to 2.494 ns, mean 2.325, skew 0.260 ns
    clk: macro clock pins' mean 2.128 ns, 0.196 ns before the registers' mean
    axi_clk: registers 2.253 to 2.396 ns, mean 2.282, skew 0.143 ns
    clock_trunk passed
    worst capture hold slack at fast: 0.140 ns in u_labeler.u_parent
    Metal1     worst   0.3648 mA/um against 0.600, 0.44 um wide, at (260.99, 997.92)
    supply electromigration passed
    four-state bench: 12 of 12 cases pass
    build/skate_spa/final.def: 86 spare groups, 1334 spare cells, 22175.6 um2 of spares (257.9 a group)
    largest distance 184.73 um: _071532_ (sg13g2_a22oi_1) at (3154.56, 398.79), nearest group g39
    spare cells passed

Scan chains: fourteen core chains of 764 flip-flops, one of 751 and the AXI chain of 310.

Bench
-----

Summary delay of each field in cycles after its last beat, from the release's bench logs (``summary record of field N came M cycles after its last beat``). The bench fails a run when a field that the case generator flags within the work condition takes more than 24 cycles; every run passed.

============== ==============================
run            cycles
============== ==============================
workload       16, 17, 17, 20
overflow       25, 9, 9, 9, 9, 23, 46, 30, 9
malformed      23, 23, 23, 23, 22, 14, 14, 9
core_reset     21, 21, 21
reference      9, 9, 18, 13, 9, 12
bridges        9, 9, 9, 9, 9, 16
random         11, 9, 14, 12
backpressure   11, 13
axi_reset      10 (ten fields)
axi_tables     9 to 10 (twelve fields)
bridge_events  9
rank_chain     9
============== ==============================

The overflow case's fifth field is the false bridge: on release 2.0's labeler the bench fails on its summary record, whose largest blob is 725 against the model's 738 (the model with release 2.0's marking gives pad 77 the partner 10); on release 2.1 the run passes.

Kit's extra DRC rules (``make extra-rules BUILD_DIR=build/eco_try`` on the build of run ``eco-capacitance``, whose GDS has the release's checksum, 61 minutes)::

    PASS  drc          3 of 3 items passed, 3663 s
            note: density was not checked

Views and reports
-----------------

``make views``: ``views: all pass``; func setup +0.396 ns (ports +0.974 ns), func hold +0.063 ns, shift and capture hold +0.063 ns.

``make reports``::

    group           lines mW  readout mW
    clock              8.953       7.053
    sequential        18.646       9.902
    combinational      5.446       1.410
    macro              9.373       1.615
    total             42.417      19.980
    VDD     4.79 mV 0.44%    5.99 mV 0.55%
    VSS     5.16 mV 0.48%    6.45 mV 0.60%

``make hold-cells``: 2,373 (SRAM pins 1,572, data inputs 723, scan data inputs 72, other 6), none on a path under 1 ns of setup slack. ``make tree-timing``: core reset recovery 4.330 ns at slow and removal 0.598 ns at fast, AXI reset 13.946 and 0.419 ns. ``make area``: 68,347 movable cells and 1,276,294 um2, of which other placement and repair buffering 7,386 cells and the clock tree 3,264.

Before and after
----------------

================================ ================================= =================================
item                             release 2.0                       release 2.1
================================ ================================= =================================
false-bridge field of the        bench fails (largest blob 725)    passes (738, pad 77 no partner)
overflow case
summary delay, bench's slowest   528 cycles                        46 cycles (overflow case's random
field                                                              pads, a listed miss)
summary delay, one segment over  514 cycles                        22 cycles
500 runs at the field's end
setup at slow, hold at fast      +0.322, +0.058 ns                 +0.396, +0.094 ns
capture-mode hold at fast        +0.119 ns                         +0.140 ns
lines power (sign-off), readout  43.81, 20.21 mW                   42.93, 19.98 mW
registers' skew, SRAM lead       0.270, 0.181 ns                   0.260, 0.196 ns
synthesized cells, registers     52,347, 11,562                    52,625, 11,585
hold cells                       2,609                             2,373
================================ ================================= =================================

Not run or not checked: the record check, since the release bars need nothing open; the density rules and fill; a fault simulation of the scan test. The probe fields behind ``runs/summary-bound.rst`` are not in the repository.
