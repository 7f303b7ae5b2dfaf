# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2, built at 115 MHz up to release 1.4 and at 125 MHz from release 2.0 on, with 15 SRAM macros and 52,468 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `release-1.3.1` (a clean clone at commit 8c1ec6a, drawn with `make picture`): the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Main is working toward release 2.0, the 125 MHz grade of the block: revision 2's function built again on all layers with `clk` at 8.0 ns and `axi_clk` at 16.0 ns (block plan, section "Fast grade: 125 MHz on all layers"). Revision 2's RTL, model, bench and cases are in the tree itself (ID 0x5350_0002), the constraints and the design description give 8.0 and 16.0 ns, and the grade's goals (period at most 8.0 ns, setup at least +0.10 ns, hold at least +0.05 ns, lines at most 46.0 mW) stand in `signoff/skate_spa.toml`. The RTL was frozen at commit 8191579 after five trials through clock tree and global routing (`runs/fast-grade-trials.rst`): the read registers load on their gated clock alone and sit beside their SRAM pins, `rec_ready` loads one register stage, and three configuration-derived values of the board reference are registered, 22 flip-flops in all.

The second full pass on main (run `full-pass-2`, the tree of commit 0bbda62 without its ECO's second round) gave SIGNOFF PASS with 29 checks at 8.0 ns: setup +0.322 ns, hold +0.061 ns, 43.80 mW over the lines, and wrote `runs/signoff.csv`. Its own checks passed but one: the registers' skew read 0.307 ns against 0.30 (`runs/fast-grade-full-passes.rst`). The ECO stage's second round, which trims the early leaves again on the extracted layout, is meant to take it to about 0.265 ns; it ran on that pass's routed database alone and has not yet been through sign-off. Open: that check, release 2.0 from a clean clone, its views, reports and the kit's extra rules. Every figure in the tables below is of an earlier release at 115 MHz.

- Release 1.4, commit 1e3d7eb: signed off (SIGNOFF PASS, 30 checks for the base and for revision 2; `runs/release-1.4.rst`). It made revision 2 as a metal-only ECO on release 1.3.1's layout; the ECO's patch, scripts, sign-off configuration and make rules stay at that commit with the base they patch, and main no longer holds them. The scripts that a later change in metal would use again stay: the mask comparison (`scripts/mask_layers.py`), the DEF splice (`scripts/splice_def.py`) and the spare check with its list of used spares.

Revision 2's targets at release 1.4 (run `release-1.4`): cells added, removed, resized and moved 0; 44 nets rerouted; 16 spare logic cells and 2 flip-flops; setup +0.457, hold +0.052 and capture hold +0.153 ns; lines 39.82 mW and readout 18.26 mW; masks Metal1 to Metal4 and Via1 to Via3; the kit's extra DRC rules pass on its GDS.

The base's figures below are release 1.3.1's. Release 1.4 rebuilt the base with the same checksums and sign-off gave the same figures.

- Release 1.3.1, commit 8c1ec6a: signed off (SIGNOFF PASS, 30 checks; `runs/release-1.3.1.rst`). Its layout is the base of revision 2.
- Release 1.3, commit 5207add: signed off (SIGNOFF PASS, 30 checks); its reports stopped in the power by unit and its bench left the case `bridge_events` out (`runs/release-1.3.rst`).
- Release 1.2, commit e53f91f: signed off (SIGNOFF PASS, 30 checks; `runs/release-1.2.rst`, which holds its tables).
- Release 1.1, commit 532a1f8: signed off (`runs/release-1.1.rst`).
- Release 1.0, commit acdbea7: not signed off (`runs/release-1.0.rst`).

Every figure below comes from the runs of release 1.3.1 on one build: the release sign-off and its own checks, `make views`, `make reports`, `make hold-cells`, `make tree-timing`, `make supply-em` and `make extra-rules` (run `release-1.3.1`), except the range and gate checks, which ran in CI on a clean clone at the same commit (run `ci-8c1ec6a`). The commits after 8c1ec6a change the records and this README only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.457 ns (func, slow) | release-1.3.1 |
| hold | 0.05 ns uncertainty, every mode and corner | +0.052 ns (fast) | release-1.3.1 |
| line cycles, peak workload | at most 1,105 | 1,024 | release-1.3.1, bench |
| segments a line, peak workload | at least 512 | 512 | release-1.3.1, bench |
| summary record after the last height | at most 24 cycles, under the block plan's work condition | 20, worst of the workload field and three fields at the heaviest end the condition allows | release-1.3.1, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | release-1.3.1, bench |
| power, workload field's lines | none set | 39.76 mW (clock 8.49, sequential 17.26, combinational 5.36, macros 8.64); readout after the last height 18.20 mW (`make reports`) | release-1.3.1 |
| static IR drop at the lines' power | 1.6% (2% at 1.25 times) | 0.44% (4.75 mV); 0.55% at 1.25 times; 0.67% at 1.25 times release 1.1's 48.48 mW | release-1.3.1 |
| supply current density at 1.25 times the lines' power | 60% of the LEF DC limit | Metal1 0.310 of 0.600 mA/um (VSS) and 0.242 (VDD); Metal5 0.44 of 1.2, TopMetal1 1.04 of 9, TopVia1 0.17 of 0.84 mA a cut, Via1 to Via4 at most 0.018 of 0.24; at 1.25 times 48.48 mW Metal1 0.378 and 0.295, Metal5 0.54, TopMetal1 1.27, TopVia1 0.21 | release-1.3.1, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.414 ns and 0.446 ns | release-1.3.1, `make clock-tree` |
| clock trunk rule | double width and spacing from pin to first branch | met on all trunk nets of both clocks | release-1.3.1, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.156 ns (fast) | release-1.3.1, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains of at most 760, shift simulation passes (11,710 flip-flops with the 172 spares, 1,585 cycles) | release-1.3.1, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | release-1.3.1, `make xprop` |
| four-state bench | every bench case passes from an unknown start | 12 of 12 | release-1.3.1, `make bench-four-state` |
| index ranges and labeler rank | no read past an array's end, no rank wrap | 19 of 19 runs pass (12 cases, 7 forced faults caught) | ci-8c1ec6a, `make range-checks` |
| clock gates | a gated group changes only with its enable high | 12 of 12 bench cases pass with the new gates forced open, each of 15 forced faults caught | ci-8c1ec6a, `make gate-checks` |
| spare cells | every logic cell within 200 um of a group | 86 groups, largest distance 183.32 um | release-1.3.1, `make spare-cells` |
| cells | about 31,000 (estimate) | 52,468 synthesized at `TILES_X` 8; 66,353 movable cells, 1,334 spare cells and 15 macros placed, without fill | release-1.3.1 |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean; the kit's extra rules: 0 markers on this layout (`make extra-rules`, 104 minutes; density not checked, the SRAMs' insides left to the kit) | release-1.3.1, `make extra-rules` |
| bench coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 97.7%; 100% (30 of 30) and 90% (18 of 20) of mutants | release-1.3.1 |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock and the record | release-1.3.1 |
| project's own checks | all pass | all pass, the views (func +0.457 ns setup and +0.052 ns hold, as sign-off) and the reports included | release-1.3.1 |

The targets of the power recovery of release 1.2 and of the area recovery and spare cells of release 1.3, against the same runs:

| Target | Limit | Measured | Run |
|---|---|---|---|
| power over the workload field's lines, sign-off | at most 40.0 mW | 39.76 mW, of which the spares 0.14 (`make unit-power`) | release-1.3.1 |
| power over the readout | at most 18.5 mW | 18.20 mW, of which the spares 0.15 | release-1.3.1, `make reports` |
| window lengths | within 1% of release 1.2's | lines 16,397.8 and readout 3,782.4 cycles in the reports' netlist run, readout 3,766 cycles in the bench, as in release 1.2 | release-1.3.1 |
| setup, hold, capture hold | at least +0.40, +0.05, +0.10 ns | +0.457, +0.052, +0.156 ns | release-1.3.1 |
| registers' skew, slow | at most 0.30 ns | 0.275 ns | release-1.3.1, `make clock-tree` |
| SRAM clock lead before the registers' mean | 0 to 0.3 ns | 0.258 ns | release-1.3.1 |
| clock insertion, slow | at most 2.5 ns | 2.414 ns | release-1.3.1 |
| clock tree power over the lines (release 1.2) | at most 8.0 mW | 8.49 mW in sign-off, 8.32 mW in the reports' run; missed, see below | release-1.3.1 |
| high-fanout trees | at most 3,430 buffers | 3,427 (`scan_en` 1,854, core reset 1,524, AXI reset 48, `test_mode` 1; 22 further cells of the core reset's tree, on its way to the 22 spare gates' enables, are counted in another kind) | release-1.3.1, `make area` |
| other placement and repair buffering | at most 4,700 | 6,386, missed, see below | release-1.3.1, `make area` |
| ties for the design's own constant pins | at most 700 | 688 | release-1.3.1, `make area` |
| ties a spare group | at most two | three, the floor of 23 constant pins at eight a tie, see below | release-1.3.1, `make area` |
| hold cells | at most 2,400 by `make hold-cells` | 1,971 (1,284 on SRAM pins, 642 on data inputs, 45 on scan data inputs) | release-1.3.1, `make hold-cells` |
| hold cells on paths under 1 ns of setup slack | none unless named with the reason | 0 | release-1.3.1, `make hold-cells` |
| movable cells and area, without the spares | at most 64,000 and 1,225,000 um2 | 66,353 and 1,252,983 um2, missed, see below | release-1.3.1, `make area` |
| reset release | one cycle at slow, every flip-flop leaves reset in the same cycle | recovery slack 4.227 ns (core) and 15.309 ns (AXI) at slow, removal 0.749 and 0.459 ns at fast | release-1.3.1, `make tree-timing` |

Missed after three attempts, each with its best figure and what limits it:

- Other placement and repair buffering is 6,386 against 4,700. That count includes the 3,062 buffers and inverters that synthesis inserted, that timing-driven placement removed and that repair rebuilt, so the target was set on a count whose floor was not measured.
- Movable cells and area are 66,353 and 1,252,983 um2 against 64,000 and 1,225,000, for the same reason.
- The spare groups take three ties each against a target of two, which was below the floor of a group's 23 constant pins at eight pins a tie: three is that floor, so this is a target set below what any layout can reach rather than a miss of the design.
- The clock tree power target of release 1.2 stays missed: 8.49 mW in sign-off against 8.0. Release 1.2's record (`runs/release-1.2.rst`) gives its three attempts; what limits it is the buffers below the clock gates that stay open through the lines and the delay buffers that keep the registers' skew within 0.30 ns. The release adds the spares' 22 clock gates on the free tree. The whole block's power check passes.

Weaknesses found and left in: the control mutants that drop `u_labeler.read_pending`'s reset or load an event entry on every clock of its gate survive, and do not change the function, since the labeler's clock runs four cycles after a reset and an entry is read only once the tail has passed it. The drawn mutant that inverts `u_blob.event_bridge_b[6]`, which survived up to release 1.3, is now caught by the bench case `bridge_events`, the only case that queues a bridge on a blob's second pad in the seventh partner event. In the power by unit, the 860 open outputs of the spare cells have no net in the timer and are named as skipped pins; the pin of `report_lost` that stopped release 1.3's reports was not skipped in this run, and why the timer gave it no net there was not found.

Weaknesses of revision 2, as they stand on main:

- The bench cannot see a core reset clear the new flags, since every summary follows a field start, which clears them as well; a mutant that drops their reset passes the bench. The range checks, which CI runs on the tree, bind an assertion to the labeler that catches it (both causes clear during a core reset, and the overflow flag equal to the OR of both causes in every cycle).
- The flow's own timing and extraction of a layout read from its DEF gave 0.05 ns less setup, 0.017 ns less hold and later clocks than of the database at release 1.4, while sign-off read both the same. What the database holds that its DEF does not has not been traced yet.

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank, and `make bench-four-state`, one of the own checks, runs every bench case on the RTL in four states from an unknown start, where sign-off's bench is two-state. `make hold-cells` counts the hold cells of the repaired placement, or of the layout that `HOLD_LAYOUT` and `HOLD_PARASITICS` name, by the pin that each serves, and `make scan-hold-loss` measures the hold that scan data inputs, SRAM input pins and data inputs lose from the global routes to the extracted layout, which sets their hold margins. `make gate-checks`, which CI runs, runs every bench case with the new clock gates forced open and an assertion on each gate's enable, and forces each enable low once. `make unit-power`, part of `make reports`, gives the power of both windows by unit and by clock gate, with the spares in a row of their own; it stops when its rows do not sum to report_power's total within 0.004 mW, and names every pin that it left out because the timer gave the pin's net as NULL. `make extra-rules` runs the kit's extra DRC rules on the final layout in a folder of its own (over an hour on one core). `SUPPLY_EM_SCALE` gives `make supply-em` the figures at another power. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

`make mask-layers` compares the GDS layers of a change in metal (`MASK_ECO_GDS`) with the final layout's, and `make eco-picture` draws the spares and nets of such a change (`ECO_PICTURE_LIST`).

`make spare-cells`, one of the own checks, checks the spare cell groups of the final layout that a later fix in metal and via layers will use. Spares are named `spare_g<NN>_<function><k>`, and each group must hold the mix of kit cells given at the top of `scripts/spare_cells.py`. Every logic cell must lie within 200 um of a group's center, and in the final netlist the spares' inputs must be tied, their flip-flops clocked through a spare clock gate, which the inverted core reset enables, and on the scan chains. The release 1.2 layout holds no spare groups, so the check fails on it.

`make area`, part of `make reports`, counts the final layout's placed cells with their area and slow leakage by kind: synthesized flip-flops and logic by unit, the clock tree, hold cells by the pin they serve, the high-fanout trees of `scan_en`, `test_mode` and both resets, other buffering with the nets that draw the most of it and their slack before it, ties, port buffers and antenna diodes. It fails on a cell of no kind and on a total that differs from the movable area that the last placement printed. `AREA_DIR` points it at another build, whose files it only reads, and `runs/area-1.2.rst` holds its figures for release 1.2, `runs/release-1.3.1.rst` those of release 1.3.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers that hold every kit cell |
| `tb/`, `tests/cases/` | the self-checking testbench, the scan and reset simulations, and the generated cases |
| `model/` | the reference model, its tests and the case generator |
| `constraints/` | the SDC of the functional, shift and capture modes, and the pin-order file |
| `flow/` | the layout scripts, one a stage |
| `tools/` | synthesis script, equivalence job and make include |
| `scripts/` | the project's own checks, the GDS merge, and the writers and checks of the hand-off views and reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/` | make rules of the mask comparison and the picture for a later change in metal alone |
| `doc/` | the plan (specification), the interface, the review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
