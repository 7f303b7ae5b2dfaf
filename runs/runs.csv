run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-sizing-16,5ccaf2b,synthesis,-1.790,-886.8,,,,3154587,"51,867 cells at TILES_X 16; slack by ideal clocks before repair"
synth-sizing-8,5ccaf2b,synthesis,-1.677,-1021.2,,,,3125284,"50,868 cells at TILES_X 8, nearest the planned 31,000"
synth-sizing-32,5ccaf2b,synthesis,-3.874,-1999.2,,,,3210463,"53,731 cells at TILES_X 32"
placement-8tiles,92cf3a9,detailed placement,0.000,0.000,-0.675,,,5906833,"worst setup slack +0.133 ns at slow, ideal clocks, scan flops in; hold before any repair; core 3434.40 x 1719.90 um, 57.6% after placement"
cts-axi-balance,a9507f4+,clock tree,0.000,0.000,-0.518,,,,"12 buffers on the axi_clk trunk bring its mean to clk's (2.30 against 2.22 ns at slow); crossing hold -0.833 ns before; placement estimates"
route-layer-adjust,a9507f4+,global route,0.000,0.000,,13,,,"adjustments Metal2 0.25, Metal3 0.1, above 0 kept; 0.65/0.5/0.15 left 2,203 edges over adjusted capacity; overflow is edges over adjusted capacity, all with free tracks"
route-first,a9507f4+,signoff layout groups,0.000,0.000,0.028,12,0,1250207,"first GDS, eight scan chains; all eight groups pass but electrical port_buffers (106 ports); setup +0.682 ns slow; area is cell area without fill"
route-ports-no-eco,254d8ed+,signoff layout groups,0.000,0.000,-0.003,10,0,,"port buffers in; hold -0.003 ns at fast into an accumulator DIN, flow read +0.005 ns; the ECO stage had no guard yet"
route-ports-eco,254d8ed+,signoff layout groups,0.000,0.000,0.089,10,0,1260779,"ECO guard 0.02 ns, 486 hold buffers rerouted clean; slack, clocks, electrical, routing, antenna, placement, macros, grid pass; setup +0.653 ns slow; skew 0.329 ns, latency 2.348 ns"
route-trunk,254d8ed+,signoff layout groups,0.000,0.000,0.081,14,0,1258586,"first trunk buffer level with its pin, clk trunk now fully on its rule; ECO guard 0.03 ns; eight groups pass; setup +0.567 ns slow; skew 0.361 ns"
route-keep-logic,254d8ed+,signoff layout groups,0.000,0.000,0.073,19,0,1260475,"setup repair with -skip_pin_swap; final netlist proved equal to the RTL in 17 s (inconclusive at 900 s before); eight groups pass; setup +0.530 ns slow; latency 2.274 ns, skew 0.308 ns"
signoff-first,19a0082,whole sign-off,0.000,0.000,0.073,19,0,1260475,"SIGNOFF PASS, 29 checks (configuration of cabaa40); own checks pass but the axi_clk trunk rule; setup +0.530 ns slow, IR 0.74%, 36.88 mW"
trunk-access,d9c8620,flow estimate,0.000,0.000,0.128,,0,,"trunk nets on the rule with pin accesses redrawn; clock-trunk passes; eco hold pad to 0.1 ns added 2,919 buffers and broke an antenna rule and a cap limit in sign-off"
route-hold-margin,2d6e06a,signoff layout groups,0.000,0.000,0.076,,0,,"cap margin 15%, hold 0.15 ns on global routes; antenna, electrical, slack, clocks, power pass; setup +0.444 ns; Metal1 0.62 mA/um (over)"
grid-metal5-8rows,2d6e06a+,signoff power ir slack,0.000,0.000,0.085,625,,,"Metal5 straps every 8 rows: Metal1 0.572 mA/um at whole-run power, setup +0.368 ns; not kept"
grid-channel-metal5,9496369+,signoff power ir slack,0.000,0.000,0.013,650,,,"Metal5 every second row in the channels: Metal1 0.617 mA/um at 45.6 mW, setup +0.022 ns; not kept"
signoff-closure,9496369,whole sign-off,0.000,0.000,0.076,,0,1286105,"SIGNOFF PASS, 29 checks; own checks pass but supply current density (Metal1 0.832 of 0.600 mA/um, listed); setup +0.568 ns slow, hold +0.076 ns fast, IR 0.76%, 45.29 mW over the workload field"
release-1.0,acdbea7,whole sign-off with release bars,0.000,0.000,0.076,,0,1286105,"SIGNOFF PASS, 30 checks with the record; views pass; reports at the workload field: 45.20 mW, drop 0.76%, Metal1 0.826 of 0.600 mA/um (open); same layout as signoff-closure"
power-lines,69c82a8,signoff power ir,,,,,,,"release 1.0 layout, power from the field's first to its last height: 48.87 mW; Metal1 0.902 (VSS) and 0.656 (VDD) of 0.600 mA/um at 1.25 times, drop 0.81%"
grid-halos-first,f12a292,whole sign-off,0.000,0.000,0.085,,1030,1283600,"5-bit rank, Metal5 run on across the halos; DRC fails (16 Metal5 notches, 74 TopMetal1 width, 940 TopVia1 width and space); clock-trunk check took a net between abutting buffers for unrouted; setup +0.683 ns, 48.19 mW, Metal1 0.373 mA/um"
grid-side-regions,0da3761,whole sign-off,0.000,0.000,0.075,,6,1288800,"pieces only in halos and over macros, 21 halo TopMetal1 straps, Metal5 every second row beside the outermost macros; all but DRC pass (6 TopMetal1 space); setup +0.592 ns, 49.22 mW, drop 0.77%, Metal1 0.332 (VSS) and 0.266 (VDD) mA/um; skew 0.412 ns"
grid-halo-space,d192dd9,whole sign-off (stopped),0.000,0.000,,,,,"halo TopMetal1 straps 1.65 um from all TopMetal1; electrical fails: the test_mode net, constant in every mode, had an inv_1 on 0.53 pF (slew 3.83 ns against 2.51) that the flow's repair had left out; stopped before DRC"
grid-test-pins,c269dac,whole sign-off,0.000,0.000,0.070,,0,1288300,"electrical repair with the test pins' case analysis lifted; SIGNOFF PASS, 29 checks; setup +0.787 ns, 48.84 mW; Metal1 0.326 (VSS) and 0.240 (VDD) mA/um; VSS drop 1.33% on a rail whose via stacks the grid generator had dropped at run-line buffer A's halo"
signoff-1.1,e37c980,whole sign-off with the record,0.000,0.000,0.045,,0,1289100,"grid generator's halo 1 um narrower; SIGNOFF PASS, 29 checks, record written; own checks pass; setup +0.424 ns, 48.09 mW over the lines, drop 0.56%, Metal1 0.378 (VSS) and 0.245 (VDD) of 0.600 mA/um; skew 0.557 ns"
release-1.1,4a3ebbb,whole sign-off with release bars,0.000,0.000,0.045,,0,1289100,"clean clone: SIGNOFF PASS, 30 checks with the record, own checks pass; same DEF as signoff-1.1; views check fails on func setup (0.225 against 0.424 ns, open); reports passed at 02c1d0a on the same layout: lines 47.97 mW, readout 36.51 mW, drop 0.55%"
bench-four-state,f645436,four-state bench,,,,,,,"bench cases in poppy four-state from an unknown start: core_reset and workload, the two run on the old bench, fail at cycle 0 with 'hgt_ready is not low in core reset', because the bench held the resets low from time 0 without an edge, so asynchronous resets were taken only at the first clock edge, after the bench sampled; with the resets falling at 1 ps, 11 of 11 pass"
kit-liberty-1.1,f645436,sign-off timing only,0.134,0.000,0.029,,,,"release 1.1 layout (4a3ebbb) timed by sign-off with the kit's stdcell Liberty (libs.ref, revision 0.1.4) in place of the flow platform's copy (revision 0.1.3), which sign-off takes by default; the two differ in input pin capacitance ranges, which the timer uses for early and late paths; setup +0.134 ns (was +0.424), hold +0.029 (was +0.045); the views check then passes (views +0.225 against 0.134)"
kit-liberty-1.0,acdbea7,sign-off timing only,0.436,0.000,0.054,,,,"release 1.0 layout timed the same way: setup +0.436 ns (+0.568 with the platform's copy), hold +0.054 (+0.076)"
eco-setup-0.3,7e80457,eco on the routed release 1.1 database,0.322,0.000,0.073,,0,,"the eco stage also repairs setup under a guard of 0.3 ns to a margin of 0.4 in the flow's timer: 14 endpoints, 5 cells resized, 99 hold buffers; flow +0.410 ns; sign-off timing (kit Liberty) +0.322 ns, hold +0.073; the labeler's worst path keeps an inv_1 driving 185 fF (0.93 ns)"
eco-setup-0.45,7e80457,eco on the routed release 1.1 database,0.465,0.000,0.073,,0,,"guard 0.45 and margin 0.55: 22 endpoints, 280 buffers, 156 cells resized, 99 hold buffers, router 0 violations, 38 s; flow +0.500 ns; sign-off timing and routing (kit Liberty) pass, setup +0.465 ns, hold +0.073 (release 1.0 the same way: +0.436 and +0.054)"
signoff-1.1b,16f4675,whole sign-off with the record,0.465,0.000,0.073,,0,1291500,"kit stdcell Liberty at every corner and the eco stage's setup guard; SIGNOFF PASS, 29 checks, record written, 14.6 min; own checks pass, four-state bench 11 of 11; setup +0.465 ns, hold +0.073, 48.48 mW over the lines, drop 0.56%, Metal1 0.381 (VSS) and 0.248 (VDD) of 0.600 mA/um; sign-off skew 0.464 ns, all-sink skew 0.557; capture hold +0.156; 71,428 placed cells"
release-1.1b,532a1f8,whole sign-off with release bars,0.465,0.000,0.073,,0,1291500,"clean clone: SIGNOFF PASS, 30 checks with the record, 19 min; every own check passes (four-state bench 11 of 11); same DEF and synthesized netlist as signoff-1.1b; make views passes (func setup +0.513 against 0.465); make reports passes: lines 48.05 mW, readout 36.52 mW, drop 0.55%, Metal1 0.378 mA/um"
scan-order,780d03a,scan order and repair on the release 1.1 tree,0.799,0.000,0.085,,,1241211,"chains ordered by clock leaf behind the tree and scan data inputs repaired to 0.08 ns: after 9_repair 1,249 hold cells (1 on scan data inputs) against 1,719 (386); setup +0.799 against +0.805 ns; hold +0.085 at a scan input, +0.100 elsewhere; scan wire 536.3 mm against 347.7; not routed"
clock-leaves,2cc6010,tree to eco on the release 1.1 placement,0.598,0.000,0.112,,0,,"flow/8_cts.tcl uncommitted: buf_2 leaves aimed at 0.20 ns at slow over at most 200 um, no buf_1; 2,622 clk buffers, 8 to 10 levels; routed insertion 2.524 ns, registers' skew 0.357, all-sink skew 0.538, SRAM lead 0.254 (make clock-tree); flow's figures after the eco"
clock-branches,2cc6010,tree to eco on the release 1.1 placement,0.731,0.000,0.112,,0,,"as clock-leaves with branches of buf_8 and buf_16; 2,591 clk buffers, 8 to 11 levels; routed insertion 2.175 ns, registers' skew 0.305, all-sink skew 0.460, SRAM lead 0.216"
clock-sizing,326b4cd,tree to eco on the release 1.1 placement,0.591,0.000,0.059,,0,,"as clock-branches, the trees built on 0.128 fF/um of clock wire on Metal2 to Metal5; 2,619 clk buffers (buf_2 2,144, buf_4 17, buf_8 403, buf_16 55), 8 to 10 levels; routed insertion 2.112 ns, registers' skew 0.285, all-sink skew 0.454, SRAM lead 0.215; clock power about 8.65 mW over the lines against 9.83 by the same estimate on release 1.1; eco found nothing to repair; 17 congested edges"
signoff-1.2a,66cfb3c,whole sign-off with the record,0.523,0.000,0.070,,0,1271100,"clock gates by work (177), scan order by the tree, buf_2 leaves, class hold margins, early-leaf trim in the ECO; SIGNOFF PASS, 29 checks, record written; own checks pass, four-state bench 11 of 11; setup +0.523 ns, hold +0.070; 39.75 mW over the lines (clock 8.25, sequential 17.42, combinational 5.44, macros 8.63), drop 0.44%; Metal1 0.306 (VSS) and 0.253 (VDD) of 0.600 mA/um at 1.25 times; registers skew 0.261 ns, all-sink 0.465, insertion 2.259, SRAM lead 0.198; capture hold +0.166; hold cells 2,844 (51 on scan data inputs); 69,993 placed cells"
gates-g1,232f74d,layout with the labeler and blob table gates,0.663,0.000,0.158,,0,,"flow's figures after the eco; labeler banks and unit gate, blob unit gate, gated request registers of their macros; sign-off power 44.72 mW over the lines (--only power), labeler flip-flops 8.50 to 5.25 mW"
gates-g3,b7c8e51,layout with the blob table's bank gates and the pad banks' request gates,0.621,0.000,0.258,,0,,"sign-off power 41.81 mW over the lines; make reports' readout 22.75 mW, lines 41.38 mW"
gates-g4,577b954,layout with the scan order and the input height gate,0.627,0.000,0.090,,0,,"sign-off power 43.41 mW (clock 10.16); 3,150 hold cells, 153 on scan data inputs"
gates-g6,1a8274b,layout with the tree sized from its loads and the AXI configuration gate,0.551,0.000,0.127,,0,,"sign-off power 41.27 mW (clock 8.76); routed skew 0.707 ns over all sinks and 0.539 ns at the registers, both missed: the gated branches lay apart"
gates-g7,859069b,layout with the macro read gates,0.688,0.000,0.078,,0,,"sign-off power 39.64 mW (clock 8.19); routed all-sink skew 0.458 ns, registers 0.348 ns (missed), insertion 2.272, SRAM lead 0.194; 3,476 hold cells, 458 on scan data inputs (scan margin 0.13 ns padded every class)"
gates-g8,09b12ad,layout with the tree's skew bound at 0.20 ns and no skew on purpose,0.561,0.000,0.121,,0,,"registers 0.354 ns, insertion 2.585 ns and SRAM lead -0.004 ns, all missed; 3,654 hold cells; the bound went back to 0.35 ns"
eco-trim-g7,3d5a9e3,eco stage with the early-leaf trim on layout g7,0.583,0.000,0.107,,0,,"139 delay buffers in front of early leaves: registers' skew 0.348 to 0.261 ns, all-sink 0.459, insertion 2.272"
gates-g10,3d5a9e3,layout with the scan step rise at 0.04 ns and the leaf trim,0.643,0.000,0.123,,0,,"sign-off power 40.17 mW (clock 8.61, 510 trim buffers); readout 18.38 mW; registers' skew 0.296 ns; 3,194 hold cells, 63 on scan data inputs"
gates-g11,66cfb3c,layout with hold repair by class (data 0.15 ns on global routes),0.745,0.000,0.123,,0,,"3,073 hold cells, 62 on scan data inputs; registers' skew 0.270 ns; data inputs near the margin lost at most 0.056 ns to the extracted layout, sram pins 0.012 ns"
clock-span-g12,2db2b67,layout with a leaf span of 300 um (attempt on the tree's power),0.535,0.000,0.113,,0,,"4,997 clk buffers with the trim, insertion 2.802 ns, registers' skew 0.404 ns; sign-off power 41.07 mW, clock 9.65 mW; not kept"
release-1.2,e53f91f,whole sign-off with release bars,0.523,0.000,0.070,,0,1271100,"clean clone: SIGNOFF PASS, 30 checks with the record; every own check passes (four-state bench 11 of 11); same DEF, GDS and synthesized netlist as signoff-1.2a; make views passes (func setup +0.523 and hold +0.070 against sign-off 0.523 and 0.070, with sign-off's parasitics at each corner); make reports passes: lines 39.25 mW, readout 18.22 mW, drop 0.44%, Metal1 0.301 mA/um"
area-a1,before db27296,layout with placement's buffering off; planned trees; shared ties at 150 um; spares with a tied gate enable,0.551,0.000,0.065,,,1250769,"sign-off timing and power only: setup 0.223 and hold 0.014 ns, power 40.87 mW (321 trim buffers, 0.96 mW); early run: the tied-low spare gate left 134 chain inputs unconstrained in func and shift; 5,575 other buffers (1,259 from the ECO's setup repair), 1,753 hold cells, 699 ties"
area-b1,before db27296,layout with placement's late repair pass kept (0.2); spare gate enabled by the inverted core reset; leaf reach 50 um,0.549,0.000,0.092,,,1247266,"sign-off timing and power only: setup 0.310, hold 0.053 ns, power 40.44 mW (clock 9.15); 3,716 tree buffers, 5,485 other buffers, 2,086 hold cells, 720 ties, 71 trim buffers"
area-b2,before db27296,layout with both of placement's repair passes kept,0.582,0.000,0.093,,,1256815,"sign-off timing and power only: setup 0.163, hold 0.042 ns, power 40.88 mW; 579 trim buffers, 6,268 other buffers, 2,512 hold cells"
area-c1,before db27296,layout with sign-off's corner capacitance in the flow (1.12 and 0.88) and the clk trunk at buf_16; placement's late pass kept,0.542,0.000,0.063,,,,"sign-off timing and power only: setup 0.426, hold 0.059 ns, power 40.47 mW of which 0.91 mW in 764 trim buffers; insertion 2.304 ns; 3,391 tree buffers, 688 ties"
area-c2,before db27296,as c1 with placement's buffering off,0.518,0.000,0.073,,,1256216,"sign-off timing and power only: setup 0.521, hold 0.056 ns, power 40.78 mW (clock buffers 8.37 mW); 6,063 other buffers (fanout 1,963, slew 1,039), 1,961 hold cells, 99 trim buffers"
area-c1x,db27296,ECO stage alone on layout c1 with the late leaves' drivers made larger before the trim,0.526,0.000,0.063,,0,,"17 drivers made larger, no trim buffer; registers' skew 0.275 ns, all-sink 0.368, insertion 2.212; 356 logic cells farther than 200 um from a spare group, which covered only the global placement's cells"
area-d1,3fed210,layout with a clock gate in every spare group,,,,,,,"the 86 spare gates and their share of the clk tree drew 0.41 mW over the lines; the gate is now shared by up to four neighbouring groups (8c549ff)"
signoff-1.3a,8c549ff,whole sign-off with the record,,,0.050,,0,1252981,"clean clone at 8c549ff; SIGNOFF FAIL on one item: hold at fast +0.0498 ns against the 0.05 ns target, where the ECO stage's own timer read +0.063; area from make area on this layout"
signoff-1.3b,3101e83,whole sign-off with the record,0.457,0.000,0.052,,0,,"ECO stage rebuilt with a hold guard of 0.07 ns on the signoff-1.3a layout; SIGNOFF PASS, 29 checks, record written; own checks pass; power 39.76 mW over the lines, of which spares 0.03"
release-1.3,5207add,whole sign-off with release bars,0.457,0.000,0.052,,0,,"clean clone at 5207add rebuilt from synthesis on eight threads in 20 minutes to GDS; SIGNOFF PASS, 30 checks with the record, so the recorded figures equal signoff-1.3b's; every own check passes (four-state bench 11 of 11, spare cells, scan shift 11,710 flops)"
ci-8c1ec6a,8c1ec6a,CI from a clean clone with an empty home,,,,,,,"make ci passed in 34.6 minutes beside the release build; bench 16 of 16 with bridge_events, mutants 30 of 30 drawn and 18 of 20 control, range checks 19 of 19, gate checks 27 of 27 (12 cases and 15 forced faults), unit power cases with the total and the skipped pin"
release-1.3.1,8c1ec6a,whole sign-off with release bars,0.457,0.000,0.052,,0,1252983,"clean clone at 8c1ec6a rebuilt from synthesis on eight threads; SIGNOFF PASS, 30 checks, every recorded figure equal to runs/signoff.csv, which a --record run on the same build rewrote byte for byte (SIGNOFF PASS, 29 checks); own checks pass (four-state bench 12 of 12); views and reports pass; readout 18.20 mW; area from make area on this layout"
base-28a8ea1,28a8ea1,whole sign-off of the rebuilt base,0.457,0.000,0.052,,0,1252983,"clean clone at 28a8ea1 rebuilt from synthesis on eight threads; final.def, final.gds, final.v and synth/skate_spa.v have release 1.3.1's sha256 sums; SIGNOFF PASS, 30 checks; own checks pass"
eco-overflow-causes-1,5176502,revision 2 ECO and sign-off of equiv, rtl and frozen,,,,,0,,"run on an uncommitted tree whose ECO scripts are those of 5176502, with the patch of the RTL alone; 16 spare logic cells and 2 flops, 44 nets rerouted on Metal1 to Metal4 in 11 s with no violation; equiv, rtl and frozen pass (cells 0 added, removed, resized, moved); masks Metal1 to Metal4 and Via1 to Via3"
ci-a21dc41,a21dc41,CI from a clean clone with an empty home,,,,,,,"make ci passed in 34 minutes beside other runs, with the revision's design and bench from the patched copy and the mask comparison's cases"
eco-overflow-causes-2,ecbe5c8,revision 2 whole sign-off with --record,0.457,0.000,0.052,,0,,"on the base of base-28a8ea1; SIGNOFF PASS, 29 checks, lock not applicable in the copy; lines 39.82 mW; the ECO repeated with the same GDS; own checks pass, the spare check with 18 used spares"
release-1.4,1e3d7eb,whole sign-off of base and revision 2 with release bars,0.457,0.000,0.052,,0,1252983,"clean clone at 1e3d7eb; base rebuilt with release 1.3.1's sha256 sums, SIGNOFF PASS 30 checks; revision 2 ECO (16 spare logic cells, 2 flops, 44 nets on Metal1 to Metal4, same GDS as eco-overflow-causes-2) SIGNOFF PASS 30 checks with the record; own checks of both pass; eco views pass; eco reports: lines 39.27 mW, readout 18.26 mW"
ci-0a235cd,0a235cd,CI from a clean clone with an empty home,,,,,,,"make ci passed in 35 minutes beside the release views and reports, with the revision's design and bench from the patched copy (bench 16 of 16) and the mask comparison's cases"
ci-cbbe209,cbbe209,CI from a clean clone with an empty home,,,,,,,"make ci passed in 36.5 minutes beside trial runs, with revision 2 in the tree: bench 16 of 16, range checks 19 of 19 with the labeler's overflow assertions bound"
trial0-8ns,cbbe209,trial at 8.0 ns through clock tree and global routing,-0.226,,0.100,,,,"revision 2 at 8.0 ns unchanged; 53,397 cells; classes at global routing: sram 74 under +0.10 ns (worst -0.121), other 15 (-0.226), port 2"
trial1-8ns,uncommitted,trial at 8.0 ns through clock tree and global routing,0.045,,0.110,,,,"tree of 487157b without the reject bound's register; read registers on their gated clock alone and beside their pins, rec_ready in one register stage; 52,287 cells; every read path at +0.331 ns or more; 6 line-sum endpoints under +0.10 ns"
trial2-8ns,487157b,trial at 8.0 ns through clock tree and global routing,0.004,,0.103,,,,"the reject bound's negative registered; 5 endpoints of the tile reference under +0.10 ns (cfg_band_shift to ref_hc)"
trial3-8ns,uncommitted,trial at 8.0 ns through clock tree and global routing,-0.032,,0.101,,,,"tree of 487157b with the reference shifts registered and the LEF's via resistance in the flow; 7 line-sum endpoints under +0.10 ns from the upper reject bound"
trial4-8ns,uncommitted,trial at 8.0 ns through clock tree and global routing,0.163,,0.101,,,,"the accepted heights as a balanced tree; no endpoint under +0.10 ns; read paths +0.475 (512x64), +0.452 (512x32), +0.811 ns (512x16); meets the freeze condition"
ci-8191579,8191579,CI from a clean clone with an empty home,,,,,,,"make ci passed in 36.4 minutes beside the first full pass: bench 16 of 16, gate checks with the read registers' assertion, the flow through placement with the read registers placed by query"
full-pass-1,8191579,whole sign-off with --record at 8.0 ns,0.455,0.000,0.028,,0,1283000,"SIGNOFF FAIL on the hold goal (port paths at fast, 0.028 ns); own checks: SRAM lead 0.301 ns and registers' skew 0.307 ns over their bounds; power 43.67 mW"
full-pass-2,uncommitted,whole sign-off with --record at 8.0 ns,0.322,0.000,0.061,,0,1285540,"tree of 8191579 with the ECO's hold guard 0.10 ns, SRAM lead trim and skew guard; SIGNOFF PASS, 29 checks, runs/signoff.csv written; power 43.80 mW; own checks pass but the registers' skew, 0.307 ns"
release-2.0,326c1b1,whole sign-off with release bars at 8.0 ns,0.322,0.000,0.058,,0,1262697,"clean clone at 326c1b1 rebuilt from synthesis on eight threads; SIGNOFF PASS, 30 checks with the record; own checks pass (registers' skew 0.270 ns, lead 0.181 ns, capture hold 0.119 ns); views pass; reports: lines 43.26 mW, readout 20.21 mW; extra DRC rules pass in 6,051 s"
ci-326c1b1,326c1b1,CI from a clean clone with an empty home,,,,,,,"make ci passed in 27 minutes beside the release run"
labeler-gr,fc77df5,global route,0.237,0.000,0.103,,,,"first layout of release 2.1's RTL (parts, passes over runs, unkept unions' roots marked); worst setup in the labeler; hold at fast"
full-pass-3,6569d4e,whole sign-off with --record at 8.0 ns,0.396,0.000,0.094,,0,1298500,"SIGNOFF FAIL: electrical, one repair buffer at 301.6 fF against 300 fF; goal bench_max_summary_cycles open at 46; power 42.93 mW; own checks pass; record not kept"
eco-capacitance,uncommitted,ECO stage again on the tree of 809f658 and sign-off electrical and slack,0.396,0.000,0.094,,,,"the second ECO round sized the buffer up; electrical 19 of 19, slack 42 of 42"
release-2.1,809f658,whole sign-off with --record at 8.0 ns,0.396,0.000,0.094,,0,1298470,"clean clone at 809f658 rebuilt from synthesis on eight threads; SIGNOFF OPEN, 28 passed, goal bench_max_summary_cycles open at 46; own checks pass (registers' skew 0.260 ns, lead 0.196 ns, capture hold 0.140 ns); views pass; reports: lines 42.42 mW, readout 19.98 mW; GDS as run eco-capacitance"
ci-809f658,809f658,CI from a clean clone with an empty home,,,,,,,"make ci passed beside the release run"
extra-rules-2.1,809f658,kit's extra DRC rules on the eco-capacitance build,,,,,0,,"GDS checksum b9601980..., the release's; drc 3 of 3, 862 rules, no marker, 3,663 s"
ci-d992720,d992720,CI from a clean clone with an empty home,,,,,,,"make ci passed on the tree with eco/release-1.4 and the release record"
long-segments-before,2a78dab,bench with the long_segments case on release 2.1's queue,,,,,,,"long_segment_line_cycles 1636, goal bench_long_segment_line_cycles fails; workload lines 1,024, segments 512, readout 3,766, summary 20 unchanged"
long-segments-after,a793e51,bench after the hold count mend,,,,,,,"long_segment_line_cycles 1024; every run passes; axi_reset's summaries 10 to 11 cycles and the overflow case's first 25 to 26, each taken a cycle earlier"
layout-2.2a,1951cbd,whole sign-off with --record at 8.0 ns on a clean clone (not kept),0.135,0.000,0.081,,0,1294400,"global routing +0.019 ns on an accumulator's reads and in_data behind hold cells; SIGNOFF OPEN, 28 passed, summary goal open; 47 hold cells on paths under 1 ns of setup; views and reports ran; extra rules stopped when the flow changed"
hold-setup-margin,uncommitted,flow to GDS and sign-off slack and electrical with the hold repair's setup margin on 1951cbd,0.186,0.000,0.067,,,,"global routing +0.168 ns; 18 hold cells under 1 ns of setup, the worst at 0.444 ns; same GDS and DEF as release-2.2; the ECO stage's margin of 0.18 ns gave the same layout as 0.4"
release-2.2,b9aa1c4,whole sign-off with --record at 8.0 ns,0.186,0.000,0.067,,0,1296690,"clean clone at b9aa1c4 rebuilt from synthesis on eight threads; SIGNOFF OPEN, 28 passed, goal bench_max_summary_cycles open at 46, bench_long_segment_line_cycles 1024; own checks pass (registers' skew 0.271 ns, lead 0.233 ns, capture hold 0.114 ns); views pass; reports: lines 43.54 mW, readout 19.90 mW"
ci-b9aa1c4,b9aa1c4,CI from a clean clone with an empty home,,,,,,,"make ci passed in 18 minutes beside the release run's extra rules"
extra-rules-2.2,b9aa1c4,kit's extra DRC rules on the release build,,,,,0,,"GDS checksum cacad3e2..., the release's; drc 3 of 3, 862 rules, no marker, 3,781 s"
ci-07519b8,07519b8,CI from a clean clone with an empty home,,,,,,,"make ci passed in 18 minutes on the tree with the release record"
burst-segments-before,0c1a52b,bench workload run on the RTL of release 2.2 with the new case,,,,,,,"scratch Verilator build; burst_segments slowest line 1,276 cycles against 1,105, every other figure as release 2.2; the goal went to signoff/pending"
layout-2.3a,ebe4a72,flow to GDS and sign-off slack electrical clocks power and ir on the working build,0.154,0.000,0.054,,,,"global routing +0.250 ns setup and +0.100 ns hold; ECO stage +0.189 and +0.095 ns; power 44.75 mW; same GDS as release-2.3"
release-2.3,ebe4a72,whole sign-off with --record at 8.0 ns,0.154,0.000,0.054,,0,1343310,"clean clone at ebe4a72 rebuilt from synthesis on eight threads; SIGNOFF OPEN, 28 passed, goal bench_max_summary_cycles open at 42, bench_burst_line_cycles 1024; own checks pass (registers' skew 0.259 ns, lead 0.162 ns, capture hold 0.131 ns); views pass; reports: lines 44.17 mW, readout 20.67 mW"
ci-0bb529c,0bb529c,CI from a clean clone with an empty home,,,,,,,"make ci passed in 24 minutes beside the release run's views and extra rules; hold checks 14 of 14"
extra-rules-2.3,ebe4a72,kit's extra DRC rules on the release build,,,,,0,,"GDS checksum 53cd07c8..., the release's; drc 3 of 3, 862 rules, no marker, 3,794 s"
ci-364d65f,364d65f,CI from a clean clone with an empty home,,,,,,,"make ci passed in 27 minutes on the tree with the release record; range 19, gate 27 and hold 14 checks pass"
