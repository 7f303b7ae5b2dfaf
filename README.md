# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 52,468 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `release-1.3.1` (a clean clone at commit 8c1ec6a, drawn with `make picture`): the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 1.4 is commit 1e3d7eb. It adds revision 2 of the block, which gives each cause of the summary's overflow bit a bit of its own (bit 4 for a line over 512 segments, bit 5 for a label exhaustion) and reads ID 0x5350_0002. Revision 2 is a metal-only ECO on the routed layout of release 1.3.1, which stays the base: its cells, their places, the fill, Metal5, TopMetal1 and their vias are unchanged, and 16 spare logic cells and 2 spare flip-flops of the spare groups take the fix (block plan, section "Revision 2: overflow causes"). In a clean clone at that commit one `make signoff` with the release bars rebuilt the base with release 1.3.1's checksums, signed it off, applied the patch, ran the ECO and signed the revision off: SIGNOFF PASS for `skate_spa` and for `skate_spa_overflow_causes` (30 checks each, the record included), and every own check passed on both layouts (`runs/release-1.4.rst`). Both levels are signed off at their targets. The commits after 1e3d7eb change the records and the documents only. Open: the area targets of release 1.3 and release 1.2's clock tree power target, below the tables.

The revision is signed off from the root of the patched copy that make builds (`build/overflow_causes`), because sign-off runs the bench and resolves every path from the project's root. There is no lock beside the copy, so the lock check is not applicable there (N/A in its sign-off). The base's run compares the lock on the tree to which the patch is applied.

![changed region of revision 2](doc/eco_overflow_causes.png)

The picture shows the region of the stream band that revision 2 changes, from the ECO's DEF (`make eco-picture-file`): the 18 used spares in orange and the 44 changed nets in blue.

| Revision 2 target | Bound | Measured | Run |
|---|---|---|---|
| cells added, removed, resized and moved | 0 | 0, 0, 0, 0 (sign-off's frozen check against the base's final DEF) | release-1.4 |
| nets rerouted | only the nets whose pins the ECO changes, as its script counts them | 44, the script's count, and sign-off's frozen check reads 44 | release-1.4 |
| spares used | at most 16 logic cells and 2 flip-flops | 16 logic cells (the gate enable inverter of group 28 among them) and 2 flip-flops | release-1.4 |
| equivalence | equiv against the synthesized patched RTL and rtl against the patched RTL, both proved | equiv 6 of 6, rtl 7 of 7 (813 of 39,170 compare points rest on random cycles, as in the base) | release-1.4 |
| bench, mutants, coverage | every run on the patched RTL and the ECO netlist at the specification's limits | bench 16 of 16 items (12 runs), gate-level 24 of 24, mutants 100% and 90% of control, lines 100%, branches 97.74% | release-1.4 |
| setup, hold, capture hold | at least +0.40, +0.05 and +0.10 ns, the new paths' worst given | +0.457, +0.052 and +0.153 ns, as the base; new paths in the ECO script's own timing (`eco_paths.txt`): setup +2.403 ns at slow, hold +0.314 ns at fast, the flags' reset recovery +5.107 ns and removal +1.066 ns | release-1.4 |
| power | lines at most 40.0 mW, readout at most 18.5 mW | lines 39.82 mW (sign-off), readout 18.26 mW (`make eco-reports`; 39.27 mW over the lines in the reports' own run) | release-1.4 |
| drop and current density | as the base: 1.6% drop, 60% of the DC limit at 1.25 times | drop 0.44% (4.75 mV) in sign-off; Metal1 0.311 of 0.600 mA/um (VSS) and 0.243 (VDD) at 1.25 times, every layer within its limit (`make supply-em`) | release-1.4 |
| own checks | all pass on the ECO layout, the spare check with the used spares | all pass; the spare check lists the 18 used spares and checks the other 1,316 as built; the views pass (`make eco-views`) | release-1.4 |
| masks | the GDS layers that differ from the base, none above Metal4 or Via3 | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (`scripts/mask_layers.py`) | release-1.4 |
| extra DRC rules | pass on the ECO's GDS | pass, drc 3 of 3 in 6,844 s on one core (density not checked, the SRAMs' insides left to the kit), on the GDS of run eco-overflow-causes-2, whose sha256 equals the release's | eco-overflow-causes-2, `make eco-extra-rules` |
| sign-off | SIGNOFF PASS for both in one `make signoff` from a clean clone | SIGNOFF PASS, 30 checks each | release-1.4 |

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

Weaknesses of revision 2, found and left in:

- The bench cannot see a core reset clear the new flags, since every summary follows a field start, which clears them as well; a mutant that drops their reset passes the bench. An assertion bound to the labeler in the patched tree's range checks (both causes clear during a core reset, and the overflow flag equal to the OR of both causes in every cycle) catches it. Those range checks ran once on the patched tree, when the patch was written (19 of 19, `runs/eco-overflow-causes-2.rst`); CI runs the range checks of the base only.
- Bit 1 stays a register on the labeler's gated clock, while its two causes are registers on `clk`. They agree because the labeler's clock runs whenever a segment finishes or a field starts, which the same assertion checks in every bench case.
- The flow's own timing and extraction of a layout read from its DEF give 0.05 ns less setup, 0.017 ns less hold and later clocks than of the base's database, for the base as for the revision; the revision's `make clock-tree`, which reads that extraction, gives insertion 2.503 ns and registers' skew 0.293 ns against the base's 2.414 and 0.275 ns. Sign-off reads the DEF of both and gives the same timing and clock figures for both. What the database holds that its DEF does not was not traced.
- The standalone equivalence checker ran out of its budget on the routed ECO netlist without an answer; sign-off's equiv and rtl checks proved it. CI runs that checker on the placed netlist only.
- The plan had the new nets cross row 1 through the corridor, with 8 free Metal2 tracks and 3 free Metal4 tracks there; the labeler's overflow logic stands in the stream band, so none crosses row 1 and that count was not put to use.

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the revision's design and bench checks from the patched copy (`make eco-bench`), the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank, and `make bench-four-state`, one of the own checks, runs every bench case on the RTL in four states from an unknown start, where sign-off's bench is two-state. `make hold-cells` counts the hold cells of the repaired placement, or of the layout that `HOLD_LAYOUT` and `HOLD_PARASITICS` name, by the pin that each serves, and `make scan-hold-loss` measures the hold that scan data inputs, SRAM input pins and data inputs lose from the global routes to the extracted layout, which sets their hold margins. `make gate-checks`, which CI runs, runs every bench case with the new clock gates forced open and an assertion on each gate's enable, and forces each enable low once. `make unit-power`, part of `make reports`, gives the power of both windows by unit and by clock gate, with the spares in a row of their own; it stops when its rows do not sum to report_power's total within 0.004 mW, and names every pin that it left out because the timer gave the pin's net as NULL. `make extra-rules` runs the kit's extra DRC rules on the final layout in a folder of its own (over an hour on one core). `SUPPLY_EM_SCALE` gives `make supply-em` the figures at another power. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

`make signoff` also builds revision 2 after the base: `make eco-copy` copies the committed files to `build/overflow_causes` and applies `eco/overflow_causes.patch`, the copy synthesizes the patched RTL as equivalence's reference, `make eco` runs the ECO script (`eco/overflow_causes.tcl`) on the base's final database, routes the changed nets alone in a scratch session where every other net is held as special wiring, splices their wiring into the patched DEF, extracts it, writes its GDS and compares the GDS with the base's layer by layer. `make eco-signoff` signs the revision off from the copy's root and `make eco-own-checks` runs the own checks there on the revision's layout and bench. `make eco-views`, `make eco-reports` and `make eco-extra-rules` give the revision's hand-off views, its reports at the peak workload (without the area report, since its cells are the base's) and the kit's extra DRC rules. `make eco-bench`, which CI runs, applies the patch and runs the revision's design and bench checks, so the patch keeps applying and its bench keeps passing. `make eco-picture-file` draws the changed region.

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
| `signoff/` | sign-off configuration of the base and of revision 2, the locked limits and the pending list |
| `eco/` | revision 2: the patch of RTL, model, bench and cases, the ECO scripts and their make rules |
| `doc/` | the plan (specification), the interface, the review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
