Release 2.3
===========

Release 2.3 is commit ebe4a72: release 2.2's function with the segment queue's hold rules mended, so that fields whose entries close in bursts, within the plan's labeler work condition, are no longer held while the labeler keeps up (block plan, "Flow control"), built again on all layers. In a clean clone at that commit, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the design from synthesis to GDS, ran the whole sign-off and then the project's own checks. ``make views reports``, ``make hold-cells HOLD_LAYOUT=build/skate_spa/final.odb HOLD_PARASITICS=build/skate_spa/final.spef``, ``make tree-timing``, ``make picture`` and ``make extra-rules`` followed on the same build. Every one ended without error. The figures below are from these runs, named ``release-2.3`` in ``runs/runs.csv``. The release is not signed off: sign-off gave SIGNOFF OPEN, with the goal of the summary bound open as at release 2.2.

Checksums of the build::

    ec7e84aab6153046258b631ee885f47e5bb76f786ab4157669a9968dd2f23842  final.def
    53cd07c85ed74ccfd7ca53fda503b2b51626bf2666afd7dcd0863d6d75899bd3  final.gds
    cb15c6a1c0a8a6ce8852575580fb441af8938e17aab5cc2d004d47b1831cba62  final.v
    ddba8b6d6cdb17f9c7b05f4bea9d8d8bff6f40361ad76f5a844d4f6fd81d9435  synth/skate_spa.v

The working build of the same commit, made by ``make gds THREADS=8`` before the clean clone, gave the same GDS.

Cause and mend
--------------

The queue held the input when its items (entries and line ends) waiting, with the one that the labeler took in the cycle, plus those of the beat written and the beat entering, exceeded 4, or when one of slots 0 to 3 counted more than 2 entries. The work condition lets the labeler fall 4 cycles behind after a beat, and the beat written and the beat entering add up to 2 more items, so a field within it can count 6 items while the labeler keeps up, and a slot can count 6 when one slot gets an entry each beat behind a burst. Each hold stopped ``hgt_ready``, which is registered, for at least one cycle, and the labeler then idled while the beats behind the hold came in: 6 beats took 8 cycles on the ``burst_segments`` case's field F3 (two entries, then four of one, in slots 1 and 3).

The mend (commit ebe4a72) leaves the taken item out of the count and sets the threshold at 6. The slots' entries are among the queue's items, so the threshold bounds each slot and slots 0 to 3 have no limit of their own; each holds the threshold plus 3, 9 entries, for the beat that passes it and the two in flight behind it. Slot 4 keeps its limit of 1 and its 2 entries, and the group list grows to 9. Full slots of 9 entries of 79 bits would have added 1,264 flip-flops, past the 800 that each core chain may hold; the slots therefore keep only the 23 bits that the labeler reads (``xs``, pad, ``cont``), and the 56 bits of volume and moment, which only the pad banks add, go to a list of 20 entries in queue order, in 5 banks of 4 so that each bank takes at most one entry a beat. The change adds 301 flip-flops. An assertion in the RTL checks the list against overflow; a scratch build with 10 entries failed it on the ``overflow`` case.

Before the mend the bench's ``burst_segments`` case read 1,276 cycles on its slowest line (commit 0c1a52b, scratch bench build), and after it 1,024. A scratch probe that printed the cycles between line starts gave, before and after, F1 1,205 and 1,037, F2 1,289 and 1,037, F3 1,203 and 1,037, F4 1,163 and 1,037, F5 1,099 and 1,037; each includes the 13 cycles at the line's end that ``BAND_SHIFT`` 0 gives every line. A scratch build with the mended hold rules and full 9-entry slots gave the same figures in every bench run as the release's RTL.

A scratch probe counted the cycles in which the queue held the input in each field. Of the 37 fields that the case generator flags within the work condition, 35 had none. The other two are the ``malformed`` case's fields of long segments that run to the end of every line (196 and 1,014 held cycles); in them the labeler does not keep up: at each line end it loads its run window again and takes no entry for 7 cycles, which the plan's work table, taking the window as always loaded, does not count. Their lines take 1,028 cycles (1,032 before the mend). The plan's "Flow control" now says so.

Freeze and layout
-----------------

The RTL was frozen at commit ebe4a72 with every bench run passing, the range checks (19 of 19) and the gate checks (27 of 27). It adds 301 flip-flops (11,886 synthesized registers) and 2,551 cells (55,038 by ``make synth``). Its first layout went through global routing with +0.250 ns of setup at slow and +0.100 ns of hold at fast, and the flow's ECO stage ended with +0.189 and +0.095 ns; sign-off's slack, electrical, clocks, power and drop groups on that working build passed with +0.154 ns of setup and +0.054 ns of hold, so the release ran without a trial. The worst hold path is the height port ``hgt_data[34]`` into ``in_data[34]`` at fast; the worst setup path is a read of ``u_bank_even.u_acc_vol``.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 114 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  power        4 of 4 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 571 s
           note: survivor 28 (all): rtl/run_labeler.sv:456: 'go && complete' stuck at 0 in 'list_done <= 1'b1;', in the logic of u_labeler.list_done
           note: survivor 95 (control): rtl/run_labeler.sv:757: u_labeler.read_pending is never reset
           note: survivor 96 (control): rtl/blob_table.sv:424: 'event_push && event_tail[2:0] == 3'(i)' stuck at 1 as the condition of ...
           note: survivor 107 (control): rtl/segment_queue.sv:149: bit 0 of a constant inverted in '(slot_count[4] - ... > 4'(TAIL_LIMIT)', in the logic of u_queue.tail_over
   PASS  lvs          12 of 12 items passed, 856 s
   PASS  drc          3 of 3 items passed, 887 s
   OPEN  goals        10 of 11 items passed, 0 s
           fail bench_max_summary_cycles: 42 (at most 24) [open: ...]
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: bench_line_cycles=1024 ... bench_long_segment_line_cycles=1024 bench_burst_line_cycles=1024 bench_summary_cycles=20 synth_cells=55023 ... power_mw=44.748 period_ns=8 setup_slack_ns=0.1538 hold_slack_ns=0.054262 ...
   SIGNOFF OPEN skate_spa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Drop 0.468% (VDD) and 0.522% (VSS, 5.63 mV) at 44.75 mW; port registers' skew at slow 0.123 ns (``clk``) and 0.045 ns (``axi_clk``). Mutants: drawn 96.7% (29 of 30), control 85% (17 of 20); coverage: lines 100% (1,938), branches 98.29% (806 of 820).

Control mutant 107 lowers slot 4's limit from 1 entry to 0, so the queue also holds the input for a cycle or two when a segment ends on the last height of a line. That costs a line a few cycles at most, which no figure or budget of the locked bench can see. ``make hold-checks`` (commit 0bb529c) now asserts the queue's hold against the plan's rules, counted again from the queue's ports, in every bench case; its fault ``tail_limit.sv``, which forces the mutant's rule for the whole ``workload`` run, fails as expected, and CI runs it. Sign-off's mutant check runs its own bench alone, so it still lists the survivor.

Own checks::

    scan shift passed: 16 chains, 12052 flops, 1631 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11768 sinks (26 on macros), insertion 2.609 ns at u_bank_even.m_partner[5]$_DFF_PN0_/CLK, earliest 2.260 ns at u_bank_even.u_acc_area.u_macro/B_CLK, skew 0.349 ns
    clk: registers 2.350 to 2.609 ns, mean 2.488, skew 0.259 ns
    clk: macro clock pins' mean 2.327 ns, 0.162 ns before the registers' mean
    axi_clk: registers 2.475 to 2.581 ns, mean 2.526, skew 0.107 ns
    clock_trunk passed
    worst capture hold slack at fast: 0.131 ns in u_bank_odd.u_acc_my
      Metal1     worst   0.4031 mA/um against 0.600, 0.44 um wide, at (3256.25, 309.96)    (VSS)
    supply electromigration passed
    four-state bench: 12 of 12 cases pass
    build/skate_spa/final.def: 83 spare groups, 1287 spare cells, 21393.6 um2 of spares (257.8 a group)
    largest distance 185.61 um: _057804_ (sg13g2_nor2b_1) at (1616.40, 398.79), nearest group g30
    spare cells passed

Scan chains: fourteen core chains of 783 flip-flops, one of 780 and the AXI chain of 310.

Bench
-----

Summary delay of each field in cycles after its last beat, from the release's bench logs. The bench fails a run when a field that the case generator flags within the work condition takes more than 24 cycles; every run passed.

============== ==============================
run            cycles
============== ==============================
workload       16, 17, 17, 20, 14, 14, 14, 14, 9, 9, 9, 9, 9, 9
overflow       35, 9, 9, 9, 9, 33, 42, 30, 9, 9
malformed      23, 23, 23, 23, 22, 14, 14, 9
core_reset     21, 21, 21
reference      9, 9, 18, 13, 9, 12
bridges        9, 9, 9, 9, 9, 16
random         11, 9, 14, 12
backpressure   11, 9
axi_reset      11 (ten fields)
axi_tables     9 to 10 (twelve fields)
bridge_events  9
rank_chain     9
============== ==============================

The workload run's last ten fields are ``long_segments`` and ``burst_segments``. Against release 2.2 the overflow case's seventh field, the bench's slowest, comes 4 cycles earlier (46 to 42), the second field of ``backpressure`` 4 earlier (13 to 9), and the sixth field of ``axi_tables`` one later (9 to 10). The overflow case's first and sixth fields come later, 26 to 35 and 23 to 33 cycles: both are outside the work condition (the first overflows both ways, the sixth ends with one segment that joins 500 runs), and with the higher threshold more of their work is still queued when the last beat is taken. Both stay below the listed miss.

Kit's extra DRC rules (``make extra-rules`` on the release build)::

    PASS  drc          3 of 3 items passed, 3794 s
            note: density was not checked

The decks ran 862 KLayout rules (the categories of their nine marker databases) and left no marker, in 63 minutes with one core for each deck.

Views and reports
-----------------

``make views``: ``views: all pass``; func setup +0.154 ns (ports +0.751 ns), func, shift and capture hold +0.050 ns (+0.0495 ns unrounded) at ``in_data[34]``, the height input. Sign-off reads +0.054 ns on that path; the hand-off SDC's port delays are not the block's own constraints (integration notes, "Views"), and the difference was not traced.

``make reports``::

    group           lines mW  readout mW
    clock              9.912       7.791
    sequential        18.620       9.899
    combinational      6.262       1.360
    macro              9.373       1.615
    total             44.166      20.665
    VDD     4.94 mV 0.46%    6.18 mV 0.57%
    VSS     5.46 mV 0.51%    6.82 mV 0.63%

``make hold-cells``: 3,093 (SRAM pins 1,848, data inputs 1,039, scan data inputs 67, other 139), 61 on paths under 1 ns of setup slack, the worst at 0.194 ns (``u_bank_even.u_acc_vol.rd_data[30]``), most on ``u_table.response_data``. A scratch run of the same script with no setup limit, on this layout and on release 2.2's, put 192 of the data-input cells on the queue's slot entries and 47 on its group entries, against 1 and none, and most of the others on the pad banks' pipeline registers and the configuration registers: at global routing the hold repair found 522 endpoints under its margin and added 682 cells, where release 2.2's found 386 and added 353. The queue's entries are clocked through their gates about 0.18 ns after the encoder's registers at fast. The rise was not traced further. ``make tree-timing``: core reset recovery 4.438 ns at slow and removal 0.499 ns at fast, AXI reset 13.803 and 0.427 ns. ``make area``: 70,747 movable cells and 1,321,914 um2, of which other placement and repair buffering 7,482 cells and the clock tree 3,204.

Before and after
----------------

================================ ================================= =================================
item                             release 2.2                       release 2.3
================================ ================================= =================================
burst_segments, slowest line     1,276 cycles                      1,024 cycles
long_segments, slowest line      1,024 cycles                      1,024 cycles
workload lines, segments,        1,024, 512, 3,766 cycles          1,024, 512, 3,766 cycles
readout
summary delay within the work    20 cycles                         20 cycles
condition, bench's slowest       46 cycles                         42 cycles
setup at slow, hold at fast      +0.186, +0.067 ns                 +0.154, +0.054 ns
capture-mode hold at fast        +0.114 ns                         +0.131 ns
lines power (sign-off), readout  44.08, 19.90 mW                   44.75, 20.67 mW
clock group (reports)            9.56 mW                           9.91 mW
registers' skew, SRAM lead       0.271, 0.233 ns                   0.259, 0.162 ns
skew over all sinks              0.552 ns                          0.349 ns
Metal1 at 1.25 times (VSS)       0.553 mA/um                       0.403 mA/um
synthesized cells, registers     52,472, 11,585                    55,023, 11,886
scan flip-flops, longest chain   11,761, 764                       12,052, 783
hold cells                       2,475                             3,093
hold cells under 1 ns of setup   18                                61
movable cells, area              67,618, 1,274,021 um2             70,747, 1,321,914 um2
================================ ================================= =================================

The burst_segments figure of release 2.2 is from a scratch bench build of its RTL with this release's bench (commit 0c1a52b); the release 2.2 record holds no such run. Not run or not checked: the record check, since the release bars need nothing open; the density rules and fill; a fault simulation of the scan test. The probe builds, the build with full 9-entry slots and the scratch hold-cell listing are not in the repository.
