# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 51,883 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `signoff-closure`: the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 1.0 is commit acdbea7: in a clean clone at that commit `make signoff` with the release bars ended in SIGNOFF PASS with 30 checks, and `make views` and `make reports` built and checked the hand-off views and the reports at the peak workload (`runs/release-1.0.rst`). The design is **not signed off**: every project's own check passes but one, the supply current density of the Metal1 rails in the channel between the two south macro rows, 0.832 mA/um at 1.25 times the peak power against the derated 0.600 mA/um, which stays open in `signoff/pending` after three attempts (`runs/closure.rst`). The RTL is frozen at commit 254d8ed, its last change, with the outline frozen at a core of 3,433.44 x 1,719.90 um. The figures below come from run `signoff-closure` (commit 9496369), whose layout the release rebuilt unchanged; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.568 ns (func, slow) | signoff-closure |
| hold | 0.05 ns uncertainty, every mode and corner | +0.076 ns (func and shift, fast) | signoff-closure |
| line cycles, peak workload | at most 1,105 | 1,024 | signoff-closure, bench |
| segments a line, peak workload | at least 512 | 512 | signoff-closure, bench |
| summary record after the last height | at most 24 cycles, under the block plan's work condition | 20, worst of the workload field and three fields at the heaviest end the condition allows | signoff-closure, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | signoff-closure, bench |
| power, workload field | none set | 45.29 mW (clock 10.60, sequential 24.22, combinational 4.14, macros 6.33) | signoff-closure |
| static IR drop at peak power | 1.6% (2% at 1.25 times) | 0.76% (8.2 mV) | signoff-closure |
| supply current density at 1.25 times peak power | 60% of the LEF DC limit | Metal1 0.832 of 0.600 mA/um (VSS) and 0.612 (VDD): **open**; Metal5 0.71 of 1.2, TopMetal1 1.56 of 9 | signoff-closure, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.619 ns and 0.491 ns | signoff-closure, `make clock-tree` |
| clock trunk rule | double width and spacing from pin to first branch | met on all 15 trunk nets of both clocks | signoff-closure, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.148 ns (fast) | signoff-closure, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains of at most 747, shift simulation passes | signoff-closure, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | signoff-closure, `make xprop` |
| cells | about 31,000 (estimate) | 51,883 at `TILES_X` 8 (50,270 logic cells), 71,006 placed | signoff-closure |
| starting utilization | 53% | 52.9% (59.0% routed, no fill) | placement-8tiles, signoff-closure |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean | signoff-closure |
| bench coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 98.6%; 30 of 30 and 20 of 20 | signoff-closure |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-closure |
| project's own checks | all pass | all but the supply current density | signoff-closure |

The power check takes the workload run from its field's first height to its last record. The earlier figure of 36.88 mW (run `signoff-first`) averaged the whole run, configuration and readout included, which hid the current density miss. The summary bound holds under the block plan's condition on labeler work; a field that ends with parent walks of more than one step is outside it, and one such case took 98 cycles (row S2 of `doc/design_review.rst`).

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes, the four-state reset simulation, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing, drop, current density and power reports at the peak workload; both need the sign-off report of the same build, and `doc/integration.rst` describes them. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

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
