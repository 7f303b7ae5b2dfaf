# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 52,121 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `signoff-1.1b`: the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 1.1 is commit 532a1f8: in a clean clone at that commit `make signoff` with the release bars ended in SIGNOFF PASS with 30 checks, the record included, every project's own check of the layout passed, and `make views` and `make reports` passed, with `signoff/pending` empty (`runs/release-1.1.rst`). The design is signed off at its targets; the checks that were not run (the kit's extra DRC rules, the density rules and fill) are listed there. A first release run at commit 4a3ebbb passed sign-off but left the views check open, since the views and sign-off read different revisions of the stdcell Liberty (below). Release 1.0 (commit acdbea7) is not signed off.

Release 1.1 closes the supply current density that release 1.0 (`runs/release-1.0.rst`) left open: the grid now carries the macro rows' horizontal current across the macro halos on Metal5 and has Metal5 in every second row beside the outermost macros (`runs/grid-halos.rst`, the plan's "Power grid" section). It also widens the labeler's rank field from 4 to 5 bits, after the bench case `rank_chain` drove a union past rank 15 (row U1 of `doc/design_review.rst`); the outline and the taps are unchanged. Sign-off now times every corner with the kit's own stdcell Liberty, which synthesis, the layout flow, the views and the reports read; by default it took the flow platform's older copy, whose input pins have one capacitance where the kit's have a range, and which read setup 0.29 ns better on the same layout (runs `kit-liberty-1.1` and `kit-liberty-1.0`). The layout flow's ECO stage now repairs setup under 0.45 ns on the routed database. The bench's resets now fall 1 ps after time 0, so that every bench case also passes in four states (`make bench-four-state`).

The figures below come from run `signoff-1.1b` (commit 16f4675), whose layout the release rebuilt byte for byte; `runs/` has the records. Release 1.0's layout, timed with the kit's Liberty, gives setup +0.436 ns and hold +0.054 ns.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.465 ns (func, slow) | signoff-1.1b |
| hold | 0.05 ns uncertainty, every mode and corner | +0.073 ns (fast) | signoff-1.1b |
| line cycles, peak workload | at most 1,105 | 1,024 | signoff-1.1b, bench |
| segments a line, peak workload | at least 512 | 512 | signoff-1.1b, bench |
| summary record after the last height | at most 24 cycles, under the block plan's work condition | 20, worst of the workload field and three fields at the heaviest end the condition allows | signoff-1.1b, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | signoff-1.1b, bench |
| power, workload field's lines | none set | 48.48 mW (clock 10.16, sequential 24.93, combinational 4.74, macros 8.65); readout after the last height 36.5 mW (`make reports`) | signoff-1.1b, release-1.1 |
| static IR drop at the lines' power | 1.6% (2% at 1.25 times) | 0.56% (6.1 mV); 0.70% at 1.25 times | signoff-1.1b |
| supply current density at 1.25 times the lines' power | 60% of the LEF DC limit | Metal1 0.381 of 0.600 mA/um (VSS) and 0.248 (VDD); Metal5 0.57 of 1.2, TopMetal1 1.25 of 9, TopVia1 0.21 of 0.84 mA a cut, Via1 to Via4 at most 0.023 of 0.24 | signoff-1.1b, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.541 ns and 0.557 ns | signoff-1.1b, `make clock-tree` |
| clock trunk rule | double width and spacing from pin to first branch | met on all trunk nets of both clocks | signoff-1.1b, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.156 ns (fast) | signoff-1.1b, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains, shift simulation passes (11,522 flip-flops, 1,561 cycles) | signoff-1.1b, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | signoff-1.1b, `make xprop` |
| four-state bench | every bench case passes from an unknown start | 11 of 11 | signoff-1.1b, `make bench-four-state` |
| index ranges and labeler rank | no read past an array's end, no rank wrap | 18 of 18 runs pass, each forced fault caught | `make range-checks` |
| cells | about 31,000 (estimate) | 52,121 at `TILES_X` 8, 71,428 placed without fill | signoff-1.1b |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean | signoff-1.1b |
| bench coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 98.6%; all mutants killed | signoff-1.1b |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (this run wrote the record); 30 with the record in the release run | signoff-1.1b, release-1.1 |
| project's own checks | all pass | all pass, the views check (views +0.513 ns func setup against sign-off's +0.465) and the reports included | signoff-1.1b, release-1.1 |

The power check takes the workload field from its first accepted height to its last (`field_start_ns` to `field_lines_end_ns` from the bench); the readout after the last height draws less and is given apart by `make reports`. Release 1.0's figure of 45.29 mW ended at the field's last record, and the one of 36.88 mW before it averaged the whole run. The summary bound holds under the block plan's condition on labeler work; a field that ends with parent walks of more than one step is outside it, and one such case took 98 cycles (row S2 of `doc/design_review.rst`).

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank, and `make bench-four-state`, one of the own checks, runs every bench case on the RTL in four states from an unknown start, where sign-off's bench is two-state. `make hold-cells` counts the hold cells of the repaired placement, or of the layout that `HOLD_LAYOUT` and `HOLD_PARASITICS` name, by the pin that each serves, and `make scan-hold-loss` measures the hold that scan data inputs lose from the global routes to the extracted layout, which sets their hold margin. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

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
