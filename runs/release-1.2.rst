Release 1.2
===========

Release 1.2 is commit e53f91f. In a clean clone at that commit, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS and ran the whole sign-off with the release bars and then the project's own checks, and ``make views`` and ``make reports`` followed. Every step passed. The final DEF and the synthesized netlist are byte for byte those of run ``signoff-1.2a`` (commit 66cfb3c), whose record the commit holds, so the figures equal that run's, and ``signoff/pending`` is empty at that commit.

The release sign-off ended (17 minutes after the layout flow)::

    PASS  lvs          12 of 12 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout::

    scan shift passed: 16 chains, 11538 flops, 1563 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11254 sinks (26 on macros), insertion 2.259 ns at u_bank_even.m_partner[4]$_DFF_PN0_/CLK, earliest 1.793 ns at u_bank_odd.u_acc_vol.u_macro/A_CLK, skew 0.465 ns
    clk: levels 9 to 12, 3246 buffers (sg13g2_buf_2 2616, sg13g2_buf_4 46, sg13g2_buf_8 536, sg13g2_buf_16 48), 176 clock gates
    clk: registers 1.998 to 2.259 ns, mean 2.079, skew 0.261 ns
    clk: macro clock pins' mean 1.881 ns, 0.198 ns before the registers' mean
    clock_tree passed
    clock_trunk passed
    worst capture hold slack at fast: 0.166 ns in u_bank_even.u_acc_area
    capture_hold passed
    supply electromigration passed
    four-state bench: 11 of 11 cases pass

``make views``::

    lef: 3554.4 x 1840.86 um, obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 10 supply pins at the taps, 313 signal pins
    func    setup at slow_1p08V_125C  worst    0.523 ns, ports    0.927 ns, sign-off 0.523, source constraints 0.522 (tolerance 0.174)
    func    hold  at fast_1p32V_m40C  worst    0.070 ns, ports    0.084 ns, sign-off 0.070, source constraints 0.070 (tolerance 0.174)
    views: all pass

``make reports`` (the netlist's workload run at 1 ps, the drop and current density at the lines' power, the timing of the views)::

    group           lines mW  readout mW
    clock              8.087       6.310
    sequential        17.325       9.073
    combinational      5.214       1.344
    macro              8.627       1.489
    total             39.253      18.215
    lines window: 113218 to 255797 ns, 142579 ns and 16396 cycles of clk
    readout window: 255797 to 288685 ns, 32888 ns and 3782 cycles of clk
    10848 of 11538 flip-flops (94.0%) are behind 177 clock gates.
    rail    worst drop    at 1.25 times  place
    VDD     4.35 mV 0.40%    5.43 mV 0.50%  FILLER_368_2181 on Metal1 at (1109.28, 1455.30)
    VSS     4.70 mV 0.44%    5.87 mV 0.54%  clkbuf_2_0__f__001536_ on Metal1 at (2063.96, 1754.22)
    timing_func_setup               0.522            0.927  u_records.g_engine[1].u_y_divider.remainder[17]$_DFF_PN0_
    timing_func_hold                0.070            0.084  u_bank_odd.f_entry[2]$_DFF_PN0_

The reports' netlist run gives 39.25 mW for the lines, against sign-off's 39.75 mW from its own run of the bench.

What changed
------------

The release 1.1 unit power report (``runs/power-units-1.1.rst``) showed that 4,849 flip-flops had no clock gate and, with the clock buffers that drive them, took 74% of the readout's 36.5 mW, although their units were idle. The labeler (2,116 flip-flops) and the blob table (959) had no gate at all. Each change below names the rows of that report that it acts on; the plan's "Clock gating" section lists every gate with its enable terms.

- The labeler's free and in-use label vectors (``u_labeler.free_vec``, ``inuse_vec``, 1,023 flip-flops, 5.45 mW in the readout) sit in 32 banks of 32, each clocked on a field start, a line end or a step whose possible labels, all held in registers, fall in the bank.
- The rest of the labeler, the blob table and the record stream each have a unit gate, enabled by their own work OR every request into them. The blob table's stages, accumulator, history and event entries have bank gates on the valid that loads them (``u_blob.hist_rec`` and the event registers), and its pipeline now loads only valid operations, since a forwarded record fed back into the merge and kept its idle registers changing.
- Every macro wrapper's request registers have a gate enabled by the driving unit (the pad banks' ``u_nominal`` and ``u_acc_*`` write data and addresses), and its read register a gate on its registered read strobe.
- ``in_data`` loads only an accepted beat, and the AXI slave's configuration and staging registers only a register write.
- The clock tree is built from buf_2 leaves and buf_8 and buf_16 branches, from a derivation of the loads in the plan's "Clock tree" section (run ``clock-sizing``), and the ECO stage puts a delay buffer in front of each early leaf of the routed tree.
- The scan chains are ordered after the tree by clock leaf, from the latest arrival to the earliest (run ``scan-order``), and hold repair treats data inputs, SRAM input pins and scan data inputs as classes, each with a margin from its measured loss between global routes and the extracted layout (``make scan-hold-loss``): 0.12, 0.10 and 0.13 ns on global routes. The ECO stage counts any hold under 0.06 ns as a miss.

Every new gate is checked by ``make gate-checks``: every bench case runs with the new gates forced open and an assertion on each gate's enable, so that a gated group may change only in a cycle whose enable is high, and each of 15 forced faults, an enable held low at a gate's pin, must fire its assertion. All 11 cases and all 15 faults pass, and CI runs them. The four-state bench, the reset simulation, the range checks, mutants, coverage and the capture hold check pass as before.

A first release run at commit 2db2b67 passed sign-off and every own check of the layout, but the views check failed: the views read the functional setup at slow as 0.742 ns against sign-off's 0.523 ns, more than the 0.174 ns (2% of the period) that the check allows. The worst path is now a record divider path of the record stream, bound by wire, and the views took the flow's single extraction at every corner while sign-off scales the wire capacitance by corner (1.12 at slow, 0.88 at fast). Each corner's SPEF view, timing model and port budget reference now come from sign-off's own extraction, and on the same layout the views read +0.523 ns and +0.070 ns, as sign-off does.

Before and after
----------------

Release 1.1's figures are those of run ``signoff-1.1b`` and its reports (``runs/release-1.1.rst``, ``runs/power-units-1.1.rst``), and its clock and hold cell counts those of runs ``clock-sizing`` and ``scan-order`` on its layout; release 1.2's are those of run ``signoff-1.2a`` and ``make reports``, ``make hold-cells`` and ``make supply-em`` on its layout.

============================================ ============================== ==============================
Item                                         release 1.1 (532a1f8)          release 1.2 (e53f91f)
============================================ ============================== ==============================
power over the lines, sign-off               48.48 mW                       39.75 mW
  clock, sequential                          10.16, 24.93 mW                8.25, 17.42 mW
  combinational, macros                      4.74, 8.65 mW                  5.44, 8.63 mW
power over the lines, reports                48.05 mW                       39.25 mW
power over the readout, reports              36.52 mW                       18.22 mW
  clock, sequential                          10.43, 22.89 mW                6.31, 9.07 mW
  combinational, macros                      1.57, 1.63 mW                  1.34, 1.49 mW
window lengths, lines and readout            16,397.8 and 3,782.4 cycles    16,397.8 and 3,782.4 cycles
energy per field, lines and readout          6.85 and 1.20 uJ               5.60 and 0.60 uJ
clock gates                                  94                             177 (176 on clk)
flip-flops behind a gate                     6,673 of 11,522 (58%)          10,848 of 11,538 (94%)
clk buffers, by the clock tree check         2,135: 67 buf_1, 114 buf_2,    3,246: 2,616 buf_2, 46 buf_4,
                                             1,365 buf_4, 511 buf_8,        536 buf_8, 48 buf_16
                                             78 buf_16
clk levels                                   10 to 13                       9 to 12
registers' skew, slow                        0.385 ns                       0.261 ns
SRAM lead before the registers' mean         0.246 ns                       0.198 ns
all-sink skew and insertion, slow            0.557 and 2.541 ns             0.465 and 2.259 ns
hold cells: scan data, data, SRAM, other     2,705, 1,598, 1,458, 37        51, 1,164, 1,609, 20
hold cells in all                            5,798                          2,844
placed cells                                 71,428                         69,993
setup at slow, hold at fast                  +0.465, +0.073 ns              +0.523, +0.070 ns
capture-mode hold at fast                    +0.156 ns                      +0.166 ns
drop at the lines' power, at 1.25 times      0.56%, 0.70%                   0.44%, 0.56%
drop at 1.25 times 48.48 mW                  0.70%                          0.68%
Metal1 at 1.25 times, VSS and VDD            0.381 and 0.248 mA/um          0.306 and 0.253 mA/um
  at 1.25 times 48.48 mW                     0.381 and 0.248 mA/um          0.373 and 0.309 mA/um
Metal2, Metal3, Metal4                       0.070, 0.010, 0.165 mA/um      0.085, 0.012, 0.129 mA/um
Metal5                                       0.569 mA/um                    0.426 (0.520 at 48.48 mW)
TopMetal1                                    1.247 mA/um                    1.036 (1.263 at 48.48 mW)
Via1 to Via4                                 0.023 mA a cut                 0.019 mA a cut
TopVia1                                      0.214 mA a cut                 0.171 (0.208 at 48.48 mW)
kit's extra DRC rules                        not run                        0 markers of 862 rules
============================================ ============================== ==============================

The limits are 0.600 mA/um on Metal1, 1.2 on Metal2 to Metal5, 9 on TopMetal1, 0.24 and 0.84 mA a cut, and a drop of 2% at 1.25 times. The figures at 1.25 times 48.48 mW scale sign-off's currents of the release 1.2 layout by 48.48 over 39.75 (``make supply-em SUPPLY_EM_SCALE=1.5247``), and the drop likewise, since both are linear in the current.

Power by unit
-------------

Power by unit (mW), lines:

============ ========== ========== ======= ======= ======= =========
unit         clock tree flip-flops logic   macros  total   energy nJ
============ ========== ========== ======= ======= ======= =========
u_board_ref  0.657      1.806      0.504   0.000   2.967   423.0
u_encoder    0.282      0.961      0.101   0.000   1.344   191.6
u_queue      0.487      1.663      0.727   0.000   2.878   410.3
u_labeler    2.292      5.041      1.687   3.665   12.685  1808.6
u_blob       1.042      2.049      0.796   3.668   7.556   1077.3
u_bank_even  1.271      2.112      0.801   0.642   4.826   688.1
u_bank_odd   1.289      2.120      0.428   0.651   4.488   639.9
u_records    0.009      0.030      0.022   0.000   0.061   8.6
u_table      0.170      0.247      0.003   0.000   0.420   59.9
u_axi        0.175      0.324      0.000   0.000   0.500   71.2
top          0.413      0.971      0.146   0.000   1.530   218.1
total        8.087      17.325     5.214   8.627   39.253  5596.7
report_power 8.087      17.325     5.214   8.627   39.253  5596.7
============ ========== ========== ======= ======= ======= =========

Power by unit (mW), readout:

============ ========== ========== ======= ======= ======= =========
unit         clock tree flip-flops logic   macros  total   energy nJ
============ ========== ========== ======= ======= ======= =========
u_board_ref  0.271      0.256      0.004   0.000   0.531   17.5
u_encoder    0.009      0.005      0.000   0.000   0.014   0.5
u_queue      0.377      0.280      0.002   0.000   0.660   21.7
u_labeler    0.815      0.987      0.014   0.008   1.823   60.0
u_blob       0.158      0.029      0.004   0.004   0.195   6.4
u_bank_even  1.243      1.815      0.217   0.738   4.013   132.0
u_bank_odd   1.244      1.817      0.202   0.739   4.001   131.6
u_records    1.567      2.931      0.701   0.000   5.199   171.0
u_table      0.170      0.245      0.005   0.000   0.420   13.8
u_axi        0.175      0.324      0.000   0.000   0.500   16.4
top          0.280      0.384      0.194   0.000   0.859   28.2
total        6.310      9.074      1.343   1.489   18.215  599.1
report_power 6.310      9.073      1.344   1.489   18.215  599.1
============ ========== ========== ======= ======= ======= =========

The labeler's free and in-use banks, unit gate and macro gates took its flip-flops from 8.50 to 5.04 mW in the lines and from 8.32 to 0.99 mW in the readout; the blob table's went from 4.17 to 2.05 and from 3.77 to 0.03 mW. The 690 flip-flops that no gate covers draw 2.41 mW in the lines and their share of the clock buffers above the gates 1.88 mW; the largest group left is the labeler's 98 parent words (0.67 mW with their clock share), which stay on the free clock because they are on its slowest paths. In the lines the labeler's and blob table's unit gates are open 100% and 99.8% of the time, the accumulators' request gates about 99%, the pad banks' read gates 12.4%; in the readout the record stream's unit gate is open 99.6% of the time and the labeler's 0.7%. ``unit_power.txt`` lists every gate with its enable's duty in both windows.

Hold cells on slow paths
------------------------

``make hold-cells`` names five hold cells on paths with less than 1 ns of setup slack at slow, all on the labeler's parent words (``u_labeler.slot_word`` bits 11, 12, 91 and 92, and the register that synthesis named ``run0_rank[0]``, bit 0 of slot 0's rank), on paths of 0.891 to 0.994 ns. A parent word's data input takes both the short shift from the next slot, which needs the hold cell, and the long update from a parent write; the cell sits on the input that both share, and the slowest of these paths keeps 0.891 ns.

Targets of this release
-----------------------

The power over the lines (39.75 mW, at most 44.0) and over the readout (18.2 mW, at most 20.0), the registers' skew (0.261 ns, at most 0.30), the insertion (2.259 ns, at most 2.5), the SRAM lead (0.198 ns, 0 to 0.3), the hold cells (51 on scan data inputs, at most 300; 2,844 in all, at most 3,000), setup, hold and capture hold, drop and current density at both powers are met. Routing has no overflow, and DRC, LVS and antennas are clean.

The clock tree's power is 8.25 mW over the lines against 8.0 mW, and stays open after three attempts, each at a cause that a report showed:

- Leaves sized from their loads (buf_2, no buf_1, branches of buf_8 and buf_16; the plan's "Clock tree" section). On release 1.1's placement this took the estimate from 9.83 to 8.65 mW (run ``clock-sizing``).
- Gates that take whole units and banks off the free tree. The buffers above every gate fell from 852 to 250 and from 8.3 to 2.6 mW, and the tree's power to 8.19 mW in layout g7, whose registers' skew was 0.348 ns.
- A leaf span of 300 um in place of 200 um, since the leaves behind gates held 4.4 registers on average. It took 4,997 buffers after the early-leaf trim, 9.65 mW and a registers' skew of 0.404 ns (layout g12), and was not kept.

What limits it is the 3,064 buffers below gates that stay open through the lines, 5.07 mW, and the 130 delay buffers that the ECO stage puts in front of early leaves, so that the registers stay within 0.30 ns. Without them layout g7 drew 8.19 mW with a registers' skew of 0.348 ns.

The kit's extra rules
---------------------

Sign-off leaves the kit's extra DRC rules out of a release above 10,000 cells. They ran once on the release layout, whose GDS is byte for byte that of the release run, with ``make extra-rules``, which runs sign-off's DRC alone with the extra rules in a folder of its own. It took 65 minutes, most of it one part of the deck on one core, and found no marker::

    PASS  drc          3 of 3 items passed, 3899 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules". The SRAM macros are black boxes there, as in the release's own DRC.

Weaknesses and what was not run
-------------------------------

Sign-off's mutants catch 29 of 30 drawn mutants and 18 of 20 control mutants. The survivor of the draw inverts ``u_blob.event_bridge_b[6]``, and no bench case queues a bridge on a blob's second pad in the seventh partner event, which is a weakness of the bench; the bench is locked, so no case was added. One control survivor drops ``u_labeler.read_pending``'s reset: the labeler's clock runs four cycles after a reset, and the register then takes its value from ``run_read``, so the function does not change (the four-state bench passes all 11 cases on that mutant). The other loads an event entry on every clock of its gate: an entry is read only once the tail has passed it, and its gate already restricts its loads to the tail, so the function does not change either.

The kit's density rules and fill were not run. The powers come from the kit's Liberty at slow_1p08V_125C and the workload run's activity without glitches. The capture mode is not timed by sign-off; the own check covers its hold.
