# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2 at 115 MHz, with 15 SRAM macros and 50,667 synthesized cells at 8 reference tiles. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `route-keep-logic`: the stream band under the north pins, four macro rows around a central corridor, the two channels, and the signal wiring on Metal2 and Metal3.

## Status

The design is routed to GDS. The whole sign-off run `signoff-first` (build of commit 19a0082, configuration of commit cabaa40) ended in SIGNOFF PASS, but the design is not signed off, because one of the project's own checks, the clock trunk rule, is still open for `axi_clk`. The RTL is frozen at commit 254d8ed, its last change, with the outline frozen at a core of 3,433.44 x 1,719.90 um. Figures come from the runs named; `runs/` has the records and `signoff/pending` the open items with their reasons.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup | 8.695 ns at slow with 5% OCV and 0.26 ns uncertainty | +0.530 ns (func, slow) | signoff-first |
| hold | 0.05 ns uncertainty, every mode and corner | +0.073 ns (func, fast) | signoff-first |
| line cycles, peak workload | at most 1,105 | 1,024 | signoff-first, bench |
| segments a line, peak workload | at least 512 | 512 | signoff-first, bench |
| summary record after the last height | at most 24 cycles | 16 | signoff-first, bench |
| readout and clearing | at most 4,096 cycles | 3,766 | signoff-first, bench |
| static IR drop at peak power | 1.6% (2% at 1.25 times) | 0.53% VDD, 0.74% VSS at 36.9 mW | signoff-first |
| supply current density at 1.25 times peak power | 60% of the LEF DC limit | worst 0.52 of 0.60 mA/um (Metal1), 0.61 of 1.2 (Metal5), 1.04 of 9 (TopMetal1) | signoff-first, `make supply-em` |
| clock insertion and skew, all sinks, slow | at most 3.0 ns and 0.6 ns | 2.474 ns and 0.570 ns | signoff-first, `make clock-tree` |
| clock trunk rule | double width and spacing to the first buffer level | clk met; axi_clk keeps two 1.04 um stubs: open | signoff-first, `make clock-trunk` |
| capture-mode hold of the SRAM bypass | no negative slack | +0.133 ns (fast) | signoff-first, `make capture-hold` |
| scan chains | at most 800 flip-flops, none crossing a clock | 16 chains of at most 747, shift simulation passes | signoff-first, `make scan-shift` |
| four-state reset | no unknown control output | none, RTL and final netlist | signoff-first, `make xprop` |
| cells | about 31,000 (estimate) | 50,667 at `TILES_X` 8 (48,789 logic cells), 927,974 um2 of standard cells | signoff-first |
| starting utilization | 53% | 52.9% (58.5% routed, no fill) | placement-8tiles, route-keep-logic |
| DRC, LVS, antennas | clean (DRC without the kit's extra rules, as at a release) | 0 markers, LVS clean | signoff-first |
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-first |
| project's own checks | all pass | all but the trunk rule | signoff-first |

The bench's coverage is 99.5% of lines and 98.1% of branches, and it catches 28 of 30 and 17 of 20 mutants. Five mutants survive and are open for better tests: two in the table port's core-side refusal of an access, which no run has reached, possibly because the AXI side refuses such accesses first, one in the labeler's list-done timing, and two in the record dividers' high-quotient test, which needs areas of about 670,000 heights that no short run reaches.

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes, the four-state reset simulation, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC), described in `doc/integration.rst`. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the wrappers that hold every kit cell |
| `tb/`, `tests/cases/` | the self-checking testbench, the scan and reset simulations, and the generated cases |
| `model/` | the reference model, its tests and the case generator |
| `constraints/` | the SDC for both modes and the pin-order file |
| `flow/` | the layout scripts, one a stage |
| `tools/` | synthesis script, equivalence job and make include |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (specification), the interface, the review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
