# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 52,468 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `signoff-1.2a`, which release 1.2 rebuilt byte for byte: the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 1.3 is commit 5207add: in a clean clone at that commit `make signoff` with the release bars rebuilt the design from synthesis and ended in SIGNOFF PASS with 30 checks, the lock and the record included, every project's own check of the layout passed (spare cells, scan shift of 11,710 flip-flops, clock tree, capture hold, supply current density), and `make views` passed, with `signoff/pending` empty (`runs/release-1.3.rst`). The design is signed off at its targets. Release 1.3 adds 86 spare cell groups for a metal-only fix, planned high-fanout trees for `scan_en`, `test_mode` and both resets, and ties shared at eight pins. Its figures: setup +0.457 ns at slow, hold +0.052 ns at fast, 39.76 mW over the lines (spares 0.03 mW), readout 18.20 mW (`make reports`), registers' skew 0.275 ns, SRAM lead 0.258 ns, insertion 2.414 ns, Metal1 0.310 mA/um at 1.25 times 48.48 mW (run `signoff-1.3b`, whose record the release check matched). Open in release 1.3: `make reports` stopped in the power by unit on the release layout (fixed in `scripts/unit_power.tcl`, not yet run again), so the power by unit and `make area` of the release layout are not given; the kit's extra DRC rules passed on the release layout (`make extra-rules`, 141 minutes); other placement and repair buffering (6,386 against 4,700), movable cells and area (66,354 and 1,252,981 um2 against 64,000 and 1,225,000) and the spare groups' ties (three a group against two) stay missed after three attempts; the new bench case `bridge_events` cannot join the locked bench list.

Release 1.2 is commit e53f91f: in a clean clone at that commit `make signoff` with the release bars ended in SIGNOFF PASS with 30 checks, the record included, every project's own check of the layout passed, and `make views` and `make reports` passed, with `signoff/pending` empty (`runs/release-1.2.rst`). Release 1.1 (commit 532a1f8, `runs/release-1.1.rst`) is signed off as well: it closed the supply current density that release 1.0 left open, widened the labeler's rank field and timed sign-off with the kit's own stdcell Liberty. Release 1.0 (commit acdbea7, `runs/release-1.0.rst`) is not signed off.

The tables below are release 1.2's, from its run `signoff-1.2a`; release 1.3's figures are in `runs/release-1.3.rst`.

Release 1.2 recovers power with the function, the outline, the taps, the grid, the pins and the port budgets of release 1.1. The labeler, the blob table, the record stream, the macro wrappers' request and read registers, the input heights and the AXI configuration are now clocked only while they work or a request comes in (the plan's "Clock gating" section): 10,848 of 11,538 flip-flops sit behind 177 gates, against 6,673 of 11,522 behind 94. Every new gate is checked in every bench case by `make gate-checks`. The clock tree is built from leaves and branches sized from their loads (the plan's "Clock tree" section), and the ECO stage trims early leaves of the routed tree. The scan chains are put in order by the clock tree after it is built, and hold repair gives data inputs, SRAM pins and scan data inputs margins of their own, measured from the loss between global routes and the extracted layout. The hand-off views now carry sign-off's own extraction at each corner, since the flow's single extraction read the new worst path 0.22 ns better than sign-off.

The figures below come from run `signoff-1.2a` (commit 66cfb3c), whose layout and netlist the release rebuilt byte for byte; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.523 ns (func, slow) | signoff-1.2a |
| hold | 0.05 ns uncertainty, every mode and corner | +0.070 ns (fast) | signoff-1.2a |
| line cycles, peak workload | at most 1,105 | 1,024 | signoff-1.2a, bench |
| segments a line, peak workload | at least 512 | 512 | signoff-1.2a, bench |
| summary record after the last height | at most 24 cycles, under the block plan's work condition | 20, worst of the workload field and three fields at the heaviest end the condition allows | signoff-1.2a, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | signoff-1.2a, bench |
| power, workload field's lines | none set | 39.75 mW (clock 8.25, sequential 17.42, combinational 5.44, macros 8.63); readout after the last height 18.2 mW (`make reports`) | signoff-1.2a, release-1.2 |
| static IR drop at the lines' power | 1.6% (2% at 1.25 times) | 0.44% (4.8 mV); 0.56% at 1.25 times; 0.68% at 1.25 times release 1.1's 48.48 mW | signoff-1.2a |
| supply current density at 1.25 times the lines' power | 60% of the LEF DC limit | Metal1 0.306 of 0.600 mA/um (VSS) and 0.253 (VDD); Metal5 0.43 of 1.2, TopMetal1 1.04 of 9, TopVia1 0.17 of 0.84 mA a cut, Via1 to Via4 at most 0.019 of 0.24; at 1.25 times 48.48 mW Metal1 0.373 and 0.309, Metal5 0.52, TopMetal1 1.26, TopVia1 0.21 | signoff-1.2a, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.259 ns and 0.465 ns | signoff-1.2a, `make clock-tree` |
| clock trunk rule | double width and spacing from pin to first branch | met on all trunk nets of both clocks | signoff-1.2a, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.166 ns (fast) | signoff-1.2a, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains, shift simulation passes (11,538 flip-flops, 1,563 cycles) | signoff-1.2a, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | signoff-1.2a, `make xprop` |
| four-state bench | every bench case passes from an unknown start | 11 of 11 | signoff-1.2a, `make bench-four-state` |
| index ranges and labeler rank | no read past an array's end, no rank wrap | 18 of 18 runs pass, each forced fault caught | `make range-checks` |
| clock gates | a gated group changes only with its enable high | 11 of 11 bench cases pass with the new gates forced open, each of 15 forced faults caught | `make gate-checks` |
| cells | about 31,000 (estimate) | 52,468 at `TILES_X` 8, 69,993 placed without fill | signoff-1.2a |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean | signoff-1.2a |
| bench coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 97.7%; 96.7% and 90% of mutants | signoff-1.2a |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (this run wrote the record); 30 with the record in the release run | signoff-1.2a, release-1.2 |
| project's own checks | all pass | all pass, the views check (views +0.523 ns func setup and +0.070 ns hold, as sign-off) and the reports included | signoff-1.2a, release-1.2 |

The targets of the power recovery, against the same run:

| Target | Limit | Measured | Release 1.1 |
|---|---|---|---|
| power over the workload field's lines, slow | at most 44.0 mW | 39.75 mW | 48.48 mW |
| power over the readout, slow | at most 20.0 mW | 18.2 mW | 36.5 mW |
| window lengths | within 1% of release 1.1's | lines 16,397.8 and readout 3,782.4 cycles in the reports' netlist run, readout 3,766 cycles in the bench, all as in release 1.1 | the same |
| clock tree power over the lines | at most 8.0 mW | 8.25 mW, missed (best 8.19 mW in layout g7, whose registers' skew was 0.348 ns) | 10.16 mW |
| registers' skew, slow | at most 0.30 ns | 0.261 ns | 0.385 ns |
| SRAM clock lead before the registers' mean | 0 to 0.3 ns | 0.198 ns | 0.246 ns |
| clock insertion, slow | at most 2.5 ns | 2.259 ns | 2.541 ns |
| hold cells on scan data inputs | at most 300 | 51 | 2,705 |
| hold cells in all | at most 3,000 | 2,844 | 5,798 |
| hold cells on paths under 1 ns of setup slack | none unless named with the reason | 5, named in `runs/release-1.2.rst` | 20 |
| setup, hold, capture hold | at least +0.40, +0.05, +0.10 ns | +0.523, +0.070, +0.166 ns | +0.465, +0.073, +0.156 ns |
| kit's extra DRC rules | run once, each marker fixed or listed | 0 markers from 862 rules on the release layout, the SRAMs' insides left to the kit (`make extra-rules`, 65 minutes) | not run |

The clock tree's power stays open after three attempts, each at a cause that a report showed: leaves sized from their loads (buf_2 in place of buf_4, run `clock-sizing`), gates that take whole units and banks off the free tree, and a wider leaf span for the registers behind gates (layout g12, which took 4,997 buffers and 9.65 mW). What limits it is the 3,064 buffers below gates that stay open through the lines (the labeler's and the blob table's unit gates 100% and 99.8% of the time, the accumulators' request gates 99%), 5.07 mW, and the 130 delay buffers that keep the registers within 0.30 ns. The power check judges the whole block, which meets its own target.

Weaknesses found and left in: one drawn mutant of `u_blob.event_bridge_b[6]` survives, because no bench case queues a bridge on a blob's second pad in the seventh partner event; the control mutants that drop `u_labeler.read_pending`'s reset or load an event entry on every clock of its gate do not change the function, since the labeler's clock runs four cycles after a reset and an entry is read only once the tail has passed it. The bench is locked, so no case was added.

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank, and `make bench-four-state`, one of the own checks, runs every bench case on the RTL in four states from an unknown start, where sign-off's bench is two-state. `make hold-cells` counts the hold cells of the repaired placement, or of the layout that `HOLD_LAYOUT` and `HOLD_PARASITICS` name, by the pin that each serves, and `make scan-hold-loss` measures the hold that scan data inputs, SRAM input pins and data inputs lose from the global routes to the extracted layout, which sets their hold margins. `make gate-checks`, which CI runs, runs every bench case with the new clock gates forced open and an assertion on each gate's enable, and forces each enable low once. `make unit-power`, part of `make reports`, gives the power of both windows by unit and by clock gate. `make extra-rules` runs the kit's extra DRC rules on the final layout in a folder of its own (over an hour on one core). `SUPPLY_EM_SCALE` gives `make supply-em` the figures at another power. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

`make spare-cells`, one of the own checks, checks the spare cell groups of the final layout that a later fix in metal and via layers will use. Spares are named `spare_g<NN>_<function><k>`, and each group must hold the mix of kit cells given at the top of `scripts/spare_cells.py`. Every logic cell must lie within 200 um of a group's center, and in the final netlist the spares' inputs must be tied, their flip-flops clocked through a spare clock gate, which the inverted core reset enables, and on the scan chains. The release 1.2 layout holds no spare groups, so the check fails on it.

`make area`, part of `make reports`, counts the final layout's placed cells with their area and slow leakage by kind: synthesized flip-flops and logic by unit, the clock tree, hold cells by the pin they serve, the high-fanout trees of `scan_en`, `test_mode` and both resets, other buffering with the nets that draw the most of it and their slack before it, ties, port buffers and antenna diodes. It fails on a cell of no kind and on a total that differs from the movable area that the last placement printed. `AREA_DIR` points it at another build, whose files it only reads, and `runs/area-1.2.rst` holds its figures for release 1.2.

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
| `doc/` | the plan (specification), the interface, the review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
