Power by unit and clock gate, release 1.1
=========================================

``make unit-power`` ran on the layout of run ``signoff-1.1b``, release 1.1, in a copy of that build folder with four threads. It read ``final.def``, ``final.spef``, ``views/skate_spa_func.sdc``, the activity ``handoff/workload_lines.saif`` and ``handoff/workload_readout.saif`` at 1 ps, ``handoff/workload_figures.txt`` and ``reports/handoff/power_lines.txt`` and ``power_readout.txt``, all as ``make reports`` left them. The two OpenROAD sessions took about 50 s each and the report 3 s; the whole target, with the bench's figures run, took 1 min 52 s. In both windows the columns add up to report_power's groups within 0.001 mW. The power reports, rerun with the loading moved to ``scripts/workload_session.tcl``, came out byte for byte as before.

The lines' window runs from the field's first accepted height to its last, 113,218 to 255,797 ns or 16,397.8 cycles of 8.695 ns, and the readout's from the last height to the field's last record (``field_end_ns``), 255,797 to 288,685 ns or 3,782.4 cycles. One field takes 6.85 uJ in its lines and 1.20 uJ in its readout.

Findings
--------

In the readout the logic draws 1.6 mW and the memories 1.6 mW of the block's 36.5 mW. The 4,849 flip-flops that no clock gate covers draw 18.9 mW themselves, and the 852 clock buffers above the gates spend 8.1 mW of their 8.3 mW on these flip-flops' clock pins, so ungated flip-flops and their clock take 27.0 mW, 74% of the readout. In the lines the same flip-flops draw 19.3 mW, almost as much, because most of that power is the clock pin's own. The labeler's 2,116 flip-flops and the blob table's 959 have no gate at all and take 11.5 and 5.2 mW in the readout, where their logic draws 0.015 and 0.004 mW. The 6,673 gated flip-flops draw 4.0 mW in the readout, and the 94 gates with the 1,353 buffers below them 2.1 mW.

Power by unit (mW), lines:

============ ========== ========== ======= ======= ======= =========
unit         clock tree flip-flops logic   macros  total   energy nJ
============ ========== ========== ======= ======= ======= =========
u_board_ref  0.609      1.757      0.395   0.000   2.762   393.8
u_encoder    0.289      0.938      0.109   0.000   1.335   190.4
u_queue      0.414      1.663      0.597   0.000   2.674   381.2
u_labeler    3.182      8.502      1.719   3.665   17.068  2433.5
u_blob       1.440      4.173      0.467   3.669   9.749   1390.0
u_bank_even  1.529      2.876      0.654   0.644   5.704   813.2
u_bank_odd   1.489      2.880      0.421   0.653   5.442   775.9
u_records    0.165      0.356      0.041   0.000   0.562   80.1
u_table      0.143      0.252      0.003   0.000   0.398   56.8
u_axi        0.271      0.368      0.000   0.000   0.639   91.1
top          0.475      1.101      0.142   0.000   1.719   245.1
total        10.007     24.866     4.547   8.632   48.052  6851.2
report_power 10.007     24.866     4.547   8.632   48.051  6851.1
============ ========== ========== ======= ======= ======= =========

Power by unit (mW), readout:

============ ========== ========== ======= ======= ======= =========
unit         clock tree flip-flops logic   macros  total   energy nJ
============ ========== ========== ======= ======= ======= =========
u_board_ref  0.239      0.604      0.107   0.000   0.949   31.2
u_encoder    0.012      0.008      0.000   0.000   0.020   0.7
u_queue      0.306      0.283      0.004   0.000   0.593   19.5
u_labeler    3.182      8.319      0.015   0.008   11.524  379.0
u_blob       1.440      3.765      0.004   0.004   5.213   171.5
u_bank_even  1.501      2.616      0.250   0.809   5.176   170.2
u_bank_odd   1.455      2.609      0.235   0.809   5.108   168.0
u_records    1.403      2.900      0.719   0.000   5.023   165.2
u_table      0.143      0.250      0.002   0.000   0.395   13.0
u_axi        0.271      0.368      0.000   0.000   0.639   21.0
top          0.475      1.170      0.229   0.000   1.875   61.7
total        10.427     22.893     1.566   1.630   36.516  1200.9
report_power 10.427     22.894     1.566   1.630   36.516  1200.9
============ ========== ========== ======= ======= ======= =========

The clock tree column holds each unit's gates, the buffers below them and its share of the buffers above every gate. That share does not change between the windows, since the trunk toggles with every cycle.

Ungated flip-flops
------------------

Flip-flops that no gate covers, with their own power and their share of the clock buffers above the gates (mW):

=========== ========== ======= ======= ======== ========= =========== ============
unit        flip-flops gated   ungated lines    readout   clock share readout with
                                       own      own                   clock share
=========== ========== ======= ======= ======== ========= =========== ============
u_labeler   2116       0       2116    8.502    8.319     3.169       11.488
u_blob      959        0       959     4.173    3.765     1.427       5.192
u_bank_even 1751       1240    511     2.014    2.081     1.106       3.187
u_bank_odd  1751       1240    511     2.013    2.067     1.026       3.093
top         346        79      267     1.097    1.170     0.474       1.644
u_axi       185        0       185     0.368    0.368     0.271       0.639
u_records   1121       1041    80      0.316    0.335     0.147       0.482
u_queue     1927       1857    70      0.283    0.276     0.186       0.462
u_board_ref 1008       943     65      0.241    0.256     0.135       0.391
u_table     160        76      84      0.248    0.249     0.134       0.383
u_encoder   198        197     1       0.004    0.004     0.002       0.006
total       11522      6673    4849    19.260   18.889    8.076       26.965
=========== ========== ======= ======= ======== ========= =========== ============

The ungated registers with the most power in the readout, flip-flops and clock share together (mW):

======================================= ========== ======= =======
register                                flip-flops lines   readout
======================================= ========== ======= =======
u_labeler.free_vec                      512        2.708   2.736
u_labeler.inuse_vec                     511        2.559   2.716
u_blob.hist_rec                         176        0.963   0.937
in_data                                 88         0.725   0.805
u_labeler.slot_word                     98         0.524   0.521
u_labeler.slot_xe                       84         0.434   0.442
u_bank_odd.u_nominal.write_data_q       64         0.390   0.434
u_bank_even.u_nominal.write_data_q      64         0.377   0.431
u_blob.event_pad_b                      80         0.423   0.422
u_blob.event_pad_a                      80         0.422   0.421
======================================= ========== ======= =======

The labeler's ``free_vec`` and ``inuse_vec`` (1,023 flip-flops) alone take 5.45 mW in the readout. In each pad bank 481 of the 511 ungated flip-flops are the SRAM wrappers' registered data and addresses (``u_nominal``, ``u_acc_*``).

Clock gates
-----------

The 94 gates hold 6,673 of the 11,522 flip-flops, and no gate sits behind another. The board reference's lane, line and output gates and the encoder's beat gate are open 99.9% of the lines, the pad banks' pipeline gates 12.4 to 12.5% of the lines and 13.5 to 13.6% of the readout, and the queue's gates at most 7.1% of the lines. In the readout the board reference, encoder and queue gates are open at most 0.1% of the time, and the record stream's three divider gates (146 flip-flops each) are open 99.2% of it. ``unit_power.txt`` lists every gate with its enable net and flip-flops.

Not checked
-----------

The powers come from the kit's Liberty at slow_1p08V_125C with the activity of the netlist's workload run without glitches, and the SRAM power from the macros' Liberty views, so they are estimates, as the power reports are. A buffer above the gates is shared by the count of clock pins that it drives, not by each pin's load. The 14 delay buffers on ``axi_clk``'s trunk count among the 852 buffers above the gates.
