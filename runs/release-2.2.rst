Release 2.2
===========

Release 2.2 is commit b9aa1c4: release 2.1's function with the segment queue's hold count mended, so that lines of long segments again take four heights a cycle (block plan, "Flow control"), on a flow whose hold repair keeps setup on the paths that it delays. In a clean clone at that commit, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the design from synthesis to GDS, ran the whole sign-off and then the project's own checks. ``make views reports``, ``make hold-cells HOLD_LAYOUT=build/skate_spa/final.odb HOLD_PARASITICS=build/skate_spa/final.spef``, ``make tree-timing``, ``make picture`` and ``make extra-rules`` followed on the same build. Every one ended without error. The figures below are from these runs, named ``release-2.2`` in ``runs/runs.csv``. The release is not signed off: sign-off gave SIGNOFF OPEN, with the goal of the summary bound open as at release 2.1.

Checksums of the build::

    275b989042345340e5f158f46ec6ed666b7ce949c162048c0dd94e78bead7200  final.def
    cacad3e22d8779727fbabb379581f6fb81ce1b46c8d8d45b4e211bae37833253  final.gds
    042e485ac77e7d212a5f54d4068260c9e66987707276785793cc3a882fb2b248  final.v
    5aaf4468dc5923dc5d158f455d255af8f0424641f74ca45f9d82ac8fe45b90cb  synth/skate_spa.v

Cause and mend
--------------

The queue keeps its entries in one slot a closing lane, and ``hgt_ready`` fell whenever a slot counted more than 2 entries, with the entry that the labeler took in the cycle still counted. A slot that gets an entry in every beat counts 3 while the labeler keeps up: a long segment's parts in slot 0, and segments of up to four heights that end on the same lane in slots 0 to 3. The input was then held 3 cycles in every 8, and a line of one segment took 1,636 cycles. The slot's count now leaves out the entry taken in the cycle, which is gone at the next edge, so the depth of each slot (its limit plus the 3 beats still entering after a hold) is unchanged and the slots stay 5 deep (commit a793e51).

The bench's ``long_segments`` case (fields A to D of the line-rate rule, and a field E whose short segments end in every beat on each lane in turn) took 1,636 cycles on its slowest line before the mend (commit 2a78dab, ``signoff run signoff/skate_spa.toml --only lock,design,bench``) and 1,024 after it. A scratch probe that printed the cycles between line starts gave, before and after: field A 1,649 and 1,037, B 1,547 and 1,037, C 1,475 and 1,037, D 1,241 and 1,037, E 1,277 and 1,037; every line start includes 13 cycles at the line's end, where ``BAND_SHIFT`` 0 makes every line a band's last. A scratch field of 300 random pads up to 24 heights wide on lines of 4,096 heights gave 1,113 and 1,053 cycles between line starts.

Slot 0 reaches its depth of 5 entries in the cases ``bridges``, ``overflow``, ``malformed``, ``axi_tables`` and ``rank_chain`` (``rank_chain`` fills slots 1 and 3 as well), by a scratch probe that recorded each slot's largest count, and a scratch build with a slot limit of 3 failed the RTL's assertion on a write into a full slot in the first four. The overflow case's ninth field (commit 1951cbd) fills slot 0 with a long segment's parts, while the labeler stops for a parent step at every cell. That commit's message says that no case had filled a slot and that a limit of 3 passed every case; it rested on a scratch run of the ``workload`` case alone and is wrong.

Freeze and layouts
------------------

The RTL was frozen at commit a793e51 with every bench run passing at 1,024 line cycles, 512 segments a line and a readout of 3,766 cycles. Its first layout (run ``layout-2.2a``, a clean clone at commit 1951cbd) had +0.019 ns of setup at global routing and gave SIGNOFF OPEN with only the summary goal open, +0.135 ns of setup and +0.081 ns of hold. Its worst paths were the reads of ``u_bank_even.u_acc_area`` and the height input's enable into ``in_data``, each slowed by hold cells that the global-route repair had put on the register's data pin, which those paths share with the SRAM bypass in capture and with the port data (47 hold cells on paths under 1 ns of setup, the worst at 0.156 ns). The hold repair now keeps 0.4 ns of setup on the paths that it delays, and 0.18 ns on the ECO stage's extracted wires (commit b9aa1c4). On that flow the same RTL reached +0.168 ns at global routing, and sign-off read +0.186 ns of setup and +0.067 ns of hold; 18 hold cells remain on paths under 1 ns, the worst at 0.444 ns. The ECO stage's report gives as its worst path a read of ``u_bank_odd.u_acc_mx``, whose macro clock pin is 0.09 ns later than its read register's, with no hold cell on it.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 207 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 617 s
           note: survivor 28 (all): rtl/run_labeler.sv:456: 'go && complete' stuck at 0 in 'list_done <= 1'b1;', in the logic of u_labeler.list_done
           note: survivor 95 (control): rtl/run_labeler.sv:757: u_labeler.read_pending is never reset
           note: survivor 96 (control): rtl/blob_table.sv:424: 'event_push && event_tail[2:0] == 3'(i)' stuck at 1 as the condition of ...
   PASS  lvs          12 of 12 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1008 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail bench_max_summary_cycles: 46 (at most 24) [open: ...]
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_line_cycles=1024 ... bench_long_segment_line_cycles=1024 bench_summary_cycles=20 synth_cells=52472 ... power_mw=44.084 period_ns=8 setup_slack_ns=0.18562 hold_slack_ns=0.066761 ...
   SIGNOFF OPEN skate_spa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Drop 0.489% (VDD) and 0.519% (VSS, 5.60 mV) at 44.08 mW; port registers' skew at slow 0.133 ns (``clk``) and 0.018 ns (``axi_clk``). Mutants: drawn 96.7% (29 of 30), control 90% (18 of 20); coverage: lines 100%, branches 98.13%. Control mutant 96 was set aside at release 2.1's run and counts as a survivor now.

Own checks::

    scan shift passed: 16 chains, 11761 flops, 1593 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11477 sinks (26 on macros), insertion 2.549 ns at u_bank_even.g_queue[2].held[0]$_DFF_PN0_/CLK, earliest 1.998 ns at u_bank_even.u_nominal.u_macro/A_CLK, skew 0.552 ns
    clk: registers 2.278 to 2.549 ns, mean 2.384, skew 0.271 ns
    clk: macro clock pins' mean 2.151 ns, 0.233 ns before the registers' mean
    axi_clk: registers 2.402 to 2.451 ns, mean 2.423, skew 0.049 ns
    clock_trunk passed
    worst capture hold slack at fast: 0.114 ns in u_blob.u_blob_hi
      Metal1     worst   0.5531 mA/um against 0.600, 0.44 um wide, at (2669.21, 997.92)
    supply electromigration passed
    four-state bench: 12 of 12 cases pass
    build/skate_spa/final.def: 88 spare groups, 1364 spare cells, 22672.7 um2 of spares (257.6 a group)
    largest distance 184.29 um: _071331_ (sg13g2_a22oi_1) at (3154.08, 398.79), nearest group g39
    spare cells passed

Scan chains: fourteen core chains of 764 flip-flops, one of 755 and the AXI chain of 310.

Bench
-----

Summary delay of each field in cycles after its last beat, from the release's bench logs. The bench fails a run when a field that the case generator flags within the work condition takes more than 24 cycles; every run passed.

============== ==============================
run            cycles
============== ==============================
workload       16, 17, 17, 20, 14, 14, 14, 14, 9
overflow       26, 9, 9, 9, 9, 23, 46, 30, 9, 9
malformed      23, 23, 23, 23, 22, 14, 14, 9
core_reset     21, 21, 21
reference      9, 9, 18, 13, 9, 12
bridges        9, 9, 9, 9, 9, 16
random         11, 9, 14, 12
backpressure   11, 13
axi_reset      11 (ten fields)
axi_tables     9 to 10 (twelve fields)
bridge_events  9
rank_chain     9
============== ==============================

The workload run's last five fields are ``long_segments``. Against release 2.1, ``axi_reset``'s fields and the overflow case's first field come one cycle later after their last beat (10 to 11, 25 to 26): with fewer holds the last beat is taken a cycle earlier, and the summary record comes in the same cycle as before (``axi_reset``'s first field) or 11 cycles earlier (the overflow case's first), by the scratch probe's cycle counts.

Kit's extra DRC rules (``make extra-rules`` on the release build)::

    PASS  drc          3 of 3 items passed, 3781 s
            note: density was not checked

The deck ran 862 KLayout rules and left no marker, in 63 minutes with one core for each deck.

Views and reports
-----------------

``make views``: ``views: all pass``; func setup +0.186 ns (ports +0.503 ns), func hold +0.040 ns at the ``irq`` output, shift and capture hold +0.040 ns. The hand-off SDC gives up the common clock path that sign-off credits to output paths (integration notes, "Views").

``make reports``::

    group           lines mW  readout mW
    clock              9.560       7.098
    sequential        18.766       9.882
    combinational      5.845       1.302
    macro              9.373       1.615
    total             43.544      19.897
    VDD     5.18 mV 0.48%    6.47 mV 0.60%
    VSS     5.48 mV 0.51%    6.85 mV 0.63%

``make hold-cells``: 2,475 (SRAM pins 1,918, data inputs 445, scan data inputs 61, other 51), 18 on paths under 1 ns of setup slack, the worst at 0.444 ns (``u_bank_even.u_acc_my.rd_data[18]``), the others on ``in_data`` and ``u_bank_even.u_nominal``'s reads. ``make tree-timing``: core reset recovery 4.424 ns at slow and removal 0.480 ns at fast, AXI reset 13.990 and 0.396 ns. ``make area``: 67,618 movable cells and 1,274,021 um2, of which other placement and repair buffering 6,698 cells and the clock tree 3,393.

Before and after
----------------

================================ ================================= =================================
item                             release 2.1                       release 2.2
================================ ================================= =================================
long_segments, slowest line      1,636 cycles                      1,024 cycles
workload lines, segments,        1,024, 512, 3,766 cycles          1,024, 512, 3,766 cycles
readout
summary delay within the work    20 cycles                         20 cycles
condition, bench's slowest       46 cycles                         46 cycles
setup at slow, hold at fast      +0.396, +0.094 ns                 +0.186, +0.067 ns
capture-mode hold at fast        +0.140 ns                         +0.114 ns
lines power (sign-off), readout  42.93, 19.98 mW                   44.08, 19.90 mW
clock group (reports)            8.95 mW                           9.56 mW
registers' skew, SRAM lead       0.260, 0.196 ns                   0.271, 0.233 ns
skew over all sinks              0.464 ns                          0.552 ns
Metal1 at 1.25 times (VSS)       0.365 mA/um                       0.553 mA/um
synthesized cells, registers     52,625, 11,585                    52,472, 11,585
hold cells                       2,373                             2,475
hold cells under 1 ns of setup   none                              18
================================ ================================= =================================

Not run or not checked: the record check, since the release bars need nothing open; the density rules and fill; a fault simulation of the scan test. The rise in the lines' power (1.15 mW, of which 0.61 mW in the clock group), in the skew over all sinks and in the worst Metal1 rail was not traced; each is within its limit. The probe fields and the scratch build with a slot limit of 3 are not in the repository.
