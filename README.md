# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 50,868 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![placed layout](doc/layout.png)

The picture shows the placed design of run `placement-8tiles` (commit 92cf3a9): the stream band with the pin registers under the north pins, four macro rows around a central corridor, and the two channels.

## Status

The design is not signed off. It is placed, not yet routed: the clock trees, routing, GDS and a whole sign-off run are still to come, and the RTL is not frozen. Figures below come from the runs named, at the commits given; `runs/` has the records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock | 8.695 ns at slow with OCV and uncertainty | +0.133 ns worst setup slack after placement, ideal clocks | placement-8tiles, 92cf3a9 |
| placed timing before the floorplan freezes | worst setup slack no worse than -0.43 ns | +0.133 ns | placement-8tiles, 92cf3a9 |
| line cycles, peak workload | at most 1,105 | 1,024 | bench workload, 92cf3a9 |
| segments a line, peak workload | at least 512 | 512 | bench workload, 92cf3a9 |
| summary record after the last height | at most 24 cycles | 16 | bench workload, 92cf3a9 |
| readout and clearing | at most 4,096 cycles | 3,766 | bench workload, 92cf3a9 |
| cells | about 31,000 (estimate) | 50,868 at `TILES_X` 8 | synth-sizing, 5ccaf2b |
| starting utilization | 53% | 52.9% (57.6% after placement) | placement-8tiles, 92cf3a9 |
| outline | about twice as wide as tall | core 3,434.40 x 1,719.90 um | placement-8tiles, 92cf3a9 |
| scan chains | eight, at most 800 flip-flops each | seven of 1,600 and one of 310: open | placement-8tiles, 92cf3a9 |
| bench, coverage, mutants | BENCH PASS; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all runs pass; coverage 99.5% lines, 98.1% branches; mutants in CI | signoff `--only`, 92cf3a9 |
| equivalence of the placed netlist | proved | equivalent | placement-8tiles, 92cf3a9 |
| constraints (early sign-off on the placed DEF) | lock, sdc, constrained, exceptions | pass | placement-8tiles, 92cf3a9 |
| clock insertion and skew | at most 3.0 ns and 0.6 ns | not built | open |
| clock trunk rule | double width and spacing to the first buffer level | not built | open |
| static IR drop | 1.6% at peak power (2% at 1.25 times) | not measured | open |
| supply electromigration | 60% of the LEF DC limit at 1.25 times peak power | not measured | open |
| DRC, LVS, antennas | clean | not run | open |
| sign-off | SIGNOFF PASS | partial runs only | open |

Open items with their reasons are listed in `signoff/pending`.

## Tools

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone counts as signed off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench through `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the floorplan check's own cases, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

Other targets: `make synth`, `make place`, `make picture`, `make eqcheck`, `make early`, `make signoff`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers that hold every kit cell |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `model/` | the reference model, its tests and the case generator |
| `constraints/` | the SDC for both modes and the pin-order file |
| `flow/` | the layout scripts, one a stage |
| `tools/` | synthesis script, equivalence job and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (specification), the interface, the review table |
| `runs/` | the table of runs and a record of each run that decided something |
