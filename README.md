# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 52,121 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `signoff-1.1`: the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 1.1 is commit 4a3ebbb: in a clean clone at that commit `make signoff` with the release bars ended in SIGNOFF PASS with 30 checks, the record included, and every project's own check of the layout passed, with `signoff/pending` empty at that commit (`runs/release-1.1.rst`). The sign-off command passes, and so does every own check of the layout. Two hand-off steps of that release run failed, and one of them stays open, so the design is not signed off in full. `make reports` stopped on its own window check, because its netlist run lost the bench's 1 ps precision; commit 02c1d0a mends the rule, and `make reports` on the unchanged release layout then passed. `make views` wrote every view, but its check finds the functional setup slack of the views 0.199 ns below sign-off's, against a tolerance of 0.174 ns: on the labeler's worst path the open timer has the capture clock 0.187 ns earlier than sign-off does, for a cause not yet found (sign-off's own SPEF did not remove it). The views are the pessimistic side. That item stands in `signoff/pending` as `views`. Release 1.0 (commit acdbea7) is not signed off. Release 1.1 closes the supply current density that release 1.0 (`runs/release-1.0.rst`) left open: the grid now carries the macro rows' horizontal current across the macro halos on Metal5 and has Metal5 in every second row beside the outermost macros (`runs/grid-halos.rst`, the plan's "Power grid" section). It also widens the labeler's rank field from 4 to 5 bits, after the bench case `rank_chain` drove a union past rank 15 (row U1 of `doc/design_review.rst`); the outline and the taps are unchanged. The figures below come from run `signoff-1.1` (commit e37c980), whose layout the release rebuilt unchanged; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.424 ns (func, slow) | signoff-1.1 |
| hold | 0.05 ns uncertainty, every mode and corner | +0.045 ns (fast) | signoff-1.1 |
| line cycles, peak workload | at most 1,105 | 1,024 | signoff-1.1, bench |
| segments a line, peak workload | at least 512 | 512 | signoff-1.1, bench |
| summary record after the last height | at most 24 cycles, under the block plan's work condition | 20, worst of the workload field and three fields at the heaviest end the condition allows | signoff-1.1, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | signoff-1.1, bench |
| power, workload field's lines | none set | 48.09 mW (clock 9.99, sequential 24.92, combinational 4.53, macros 8.65); readout after the last height 36.5 mW (`make reports`) | signoff-1.1 |
| static IR drop at the lines' power | 1.6% (2% at 1.25 times) | 0.56% (6.0 mV, VSS); 0.70% at 1.25 times | signoff-1.1 |
| supply current density at 1.25 times the lines' power | 60% of the LEF DC limit | Metal1 0.378 of 0.600 mA/um (VSS) and 0.245 (VDD); Metal5 0.56 of 1.2, TopMetal1 1.24 of 9, TopVia1 0.21 of 0.84 mA a cut, Via1 to Via4 at most 0.023 of 0.24 | signoff-1.1, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.542 ns and 0.557 ns | signoff-1.1, `make clock-tree` |
| clock trunk rule | double width and spacing from pin to first branch | met on all trunk nets of both clocks | signoff-1.1, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.156 ns (fast) | signoff-1.1, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains, shift simulation passes (11,522 flip-flops, 1,561 cycles) | signoff-1.1, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | signoff-1.1, `make xprop` |
| index ranges and labeler rank | no read past an array's end, no rank wrap | 18 of 18 runs pass, each forced fault caught | `make range-checks` |
| cells | about 31,000 (estimate) | 52,121 at `TILES_X` 8, 71,064 placed without fill | signoff-1.1 |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean | signoff-1.1 |
| bench coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 98.6%; all mutants killed | signoff-1.1 |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (this run wrote the record); 30 with the record in the release run | signoff-1.1, release-1.1 |
| project's own checks | all pass | all layout checks pass; the views check is **open** (func setup of the views +0.225 ns against sign-off's +0.424) | signoff-1.1, release-1.1 |

The power check takes the workload field from its first accepted height to its last (`field_start_ns` to `field_lines_end_ns` from the bench); the readout after the last height draws less and is given apart by `make reports`. Release 1.0's figure of 45.29 mW ended at the field's last record, and the one of 36.88 mW before it averaged the whole run. The summary bound holds under the block plan's condition on labeler work; a field that ends with parent walks of more than one step is outside it, and one such case took 98 cycles (row S2 of `doc/design_review.rst`).

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), and `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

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
