Fast grade full passes: the frozen RTL through routing, ECO, GDS and sign-off at 8.0 ns
=====================================================================================

Each pass ran ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in the main checkout's build folder: synthesis to GDS, the whole sign-off, which rewrote ``runs/signoff.csv``, and then the project's own checks on the final layout, which read sign-off's own extraction.

Full pass 1
-----------

Tree: commit 8191579, the frozen RTL. The stages up to global routing repeated trial 4 exactly (+0.163 ns after the global-route repair); the flow's own timing of the final database read +0.438 ns of setup and +0.071 ns of hold after the ECO stage.

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
   figures: ... power_mw=43.672 period_ns=8 setup_slack_ns=0.45481 hold_slack_ns=0.027582 ...
   SIGNOFF FAIL skate_spa (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_macro_lead: clk macro lead 0.301 ns outside 0 to 0.3 ns
   FAIL clock_register_skew: clk registers' skew 0.307 ns over 0.30 ns

Every other check passed. The hold goal failed on port paths at fast: ``scan_in[10]`` into the first flip-flop of its chain at +0.028 ns, ``hgt_data[11]`` into its input register at +0.045 ns and ``scan_in[7]`` at +0.045 ns, which the ECO stage had read at +0.071 ns or more. Sign-off's extraction also read the registers' skew 0.015 ns wider and the SRAM lead 0.021 ns longer than the ECO stage's (0.292 and 0.280 ns there). The ECO stage took these three causes:

- hold under 0.10 ns counts as a miss and is padded to 0.12 ns, at data, SRAM and scan data inputs, where the guard was 0.07 ns;
- where the SRAM lead passes 0.26 ns, each leaf that drives macro clock pins alone gets a delay buffer in front of them;
- the registers' skew guard is 0.04 ns (window 0.26 ns), where it was 0.02 ns.

Full pass 2
-----------

Tree: commit 8191579 with those ECO changes, uncommitted; the stages up to the finish repeated pass 1. The ECO stage delayed 19 macro clock leaves and inserted 155 hold buffers.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 467 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=52347 ... cell_area_um2=1.2855e+06 wire_length_um=6.1151e+06 power_mw=43.801 period_ns=8 setup_slack_ns=0.32214 hold_slack_ns=0.061093 ...
   SIGNOFF PASS skate_spa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks::

   scan shift passed: 16 chains, 11740 flops, 1589 cycles
   XPROP PASS: no unknown control output over 202 cycles from reset
   clk: 11456 sinks (26 on macros), insertion 2.531 ns at u_bank_odd.r[90]$_DFF_PN0_/CLK, earliest 2.116 ns at u_bank_even.u_acc_vol.u_macro/B_CLK, skew 0.415 ns
   clk: registers 2.224 to 2.531 ns, mean 2.365, skew 0.307 ns
   clk: macro clock pins' mean 2.184 ns, 0.181 ns before the registers' mean
   FAIL clock_register_skew: clk registers' skew 0.307 ns over 0.30 ns
   worst capture hold slack at fast: 0.119 ns in u_bank_even.u_acc_mx
   Metal1     worst   0.3438 mA/um against 0.600, 0.44 um wide, at (327.29, 997.92)
   supply electromigration passed
   four-state bench: 12 of 12 cases pass
   build/skate_spa/final.def: 89 spare groups, 1381 spare cells, 22957.6 um2 of spares (258.0 a group)
   spare cells passed

The lead is fixed (0.181 ns) and the setup of the read paths fell by the delay, to +0.322 ns, the worst of the block. The registers' skew stayed at 0.307 ns: the ECO stage made the late leaves' drivers larger and measured the early leaves again before routing, where the skew read under its window, so it trimmed none; after routing and extraction it read 0.291 ns. The earliest registers were on three small leaves beside the SRAMs (``u_labeler.u_run_a.read_done_q``, ``u_core_rst.first_q`` and two wrappers' ``read_done_q``), about 0.05 ns before the next.

The ECO stage now measures the early leaves again on the extracted layout and trims them in a second, small round, with hold repaired around them. Run alone on pass 2's routed database (the finish stage's database copied to a folder of its own, six threads), it trimmed 3 leaves, and its own timing gave the registers' skew 0.250 ns, the lead 0.165 ns, setup +0.340 ns and hold +0.101 ns. That layout was not signed off.
