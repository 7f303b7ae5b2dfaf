# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2, with 15 SRAM macros and 52,347 synthesized cells at 8 reference tiles, running `clk` at 125 MHz (8.0 ns) and `axi_clk` at 62.5 MHz (16.0 ns) from release 2.0 on; releases up to 1.4 ran at 115 MHz. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `release-2.0` (a clean clone at commit 326c1b1, drawn with `make picture`): the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 2.0 is commit 326c1b1: the 125 MHz grade of the block, revision 2's function (ID 0x5350_0002) built again on all layers with `clk` at 8.0 ns and `axi_clk` at 16.0 ns (block plan, section "Fast grade: 125 MHz on all layers"). In a clean clone at that commit one `make signoff` with the release bars rebuilt it from synthesis, gave SIGNOFF PASS with 30 checks (the record included) and every own check passed; `make views`, `make reports`, `make hold-cells`, `make tree-timing`, `make area`, `make supply-em` and `make extra-rules` followed on the same build (`runs/release-2.0.rst`). The block now runs at 125 MHz and still meets every limit of the 115 MHz specification, whose periods are the longest that it allows. The grade is signed off at its targets; what stays open is below the tables. The commits after 326c1b1 change the records, the documents and the layout picture only.

The RTL was frozen at commit 8191579 after five trials through clock tree and global routing (`runs/fast-grade-trials.rst`): the read registers load on their gated clock alone and sit beside their SRAM pins, `rec_ready` loads one register stage, and three configuration-derived values of the board reference are registered, 22 flip-flops in all. Two full passes on main (`runs/fast-grade-full-passes.rst`) set the ECO stage's guards from what sign-off read.

| Grade target | Bound | Measured | Run |
|---|---|---|---|
| clock periods | `clk` 8.0 ns, `axi_clk` 16.0 ns, shift 40 ns, in every mode's SDC, the bench and the views | 8.0 and 16.0 ns in the functional SDC and the views' functional SDC, 40 ns in shift and capture; the bench takes 8.0 and 16.0 ns from `design.json`; sign-off's period 8.0 ns, `axi_clk` 16.0 ns | release-2.0 |
| setup, hold, capture hold | at least +0.10, +0.05 and +0.10 ns, every mode and corner | +0.322 ns (func, slow), +0.058 ns (func and shift, fast), capture-mode hold +0.119 ns (fast, `make capture-hold`) | release-2.0 |
| port budgets | the limits' delays in nanoseconds | sign-off's sdc check passes the limits' delays (heights 3.5 ns, records 4.3 ns, AXI 7.8 ns); on the views the worst port path has +1.072 ns of setup and +0.059 ns of hold | release-2.0, `make views` |
| line cycles, segments, summary, readout | at most 1,105, at least 512, at most 24, at most 4,096 cycles | 1,024, 512, 20, 3,766 | release-2.0, bench |
| power | lines at most 46.0 mW, readout at most 21.0 mW | lines 43.81 mW (sign-off); readout 20.21 mW (`make reports`) | release-2.0 |
| drop, current density | 1.6% at the lines' power; 60% of the LEF DC limit at 1.25 times it, every grid wire and via | drop 0.51% (5.52 mV); Metal1 0.344 (VSS) and 0.250 (VDD) of 0.600 mA/um at 1.25 times, every layer and via within its limit (`make supply-em`) | release-2.0 |
| clock | insertion at most 3.0 ns, skew over all sinks at most 0.6 ns, registers' skew at most 0.30 ns, SRAM lead 0 to 0.3 ns, the trunk rule | insertion 2.531 ns, skew over all sinks 0.415 ns, registers' skew 0.270 ns, lead 0.181 ns, trunk rule met on every trunk net (`make clock-tree`, `make clock-trunk`, on sign-off's extraction) | release-2.0 |
| scan | sixteen chains of at most 800 flip-flops, shift simulation passes | 15 core chains of 762 and the AXI chain of 310 (11,740 flip-flops with the 178 spares), shift simulation passes in 1,589 cycles | release-2.0, `make scan-shift` |
| spares | the groups of release 1.3 within 200 um of every logic cell | 89 groups placed again, largest distance 184.29 um | release-2.0, `make spare-cells` |
| cells | synthesized count within the limits' ceiling, by unit against release 1.4 | 52,347 of 62,000 (release 1.4's base 52,468); by unit in `runs/release-2.0.rst` | release-2.0, `make area` |
| bench, mutants, coverage | at the specification's limits, the locked bench unchanged | bench 16 of 16 (12 runs), lock 72 files unchanged, drawn mutants 100%, control 90% (the two survivors below), lines 100%, branches 98.11%; four-state bench 12 of 12 | release-2.0 |
| extra DRC rules | pass on the final GDS | pass, drc 3 of 3 in 6,051 s on one core for each deck, on the release build's GDS (density not checked, the SRAMs' insides left to the kit) | release-2.0, `make extra-rules` |
| sign-off | SIGNOFF PASS and every own check in one `make signoff` from a clean clone | SIGNOFF PASS, 30 checks, and every own check passed | release-2.0 |

Other figures of the release: 2,609 hold cells by `make hold-cells` (1,683 at SRAM pins, 836 at data inputs, 85 at scan data inputs, 5 other), 16 of them on paths under 1 ns of setup slack, each on a read register of run-line buffer A, where the capture mode's bypass path needs hold; reset recovery 3.851 ns (core) and 13.850 ns (AXI) at slow, removal 0.471 and 0.418 ns at fast (`make tree-timing`); 66,922 movable cells and 1,262,697 um2 without the spares (`make area`), 1,381 spare cells in 89 groups.

Earlier releases:

- Release 1.4, commit 1e3d7eb: signed off; revision 2 as a metal-only ECO on release 1.3.1's layout at 115 MHz (`runs/release-1.4.rst`). That commit keeps the ECO's patch, scripts, sign-off configuration and make rules with the base that they patch; main no longer holds them. The scripts that a later change in metal would use again stay: the mask comparison, the DEF splice and the spare check with its list of used spares.
- Release 1.3.1, commit 8c1ec6a: signed off at 115 MHz (`runs/release-1.3.1.rst`); the base of release 1.4.
- Release 1.3, commit 5207add: signed off; its reports stopped in the power by unit and its bench left the case `bridge_events` out (`runs/release-1.3.rst`).
- Release 1.2, commit e53f91f: signed off (`runs/release-1.2.rst`).
- Release 1.1, commit 532a1f8: signed off (`runs/release-1.1.rst`).
- Release 1.0, commit acdbea7: not signed off (`runs/release-1.0.rst`).

Open, with what limits each:

- Targets of earlier releases that the grade did not take over, measured on release 2.0's layout by `make area` and sign-off: other placement and repair buffering 6,396 against release 1.3's 4,700; movable cells and area 66,922 and 1,262,697 um2 against 64,000 and 1,225,000; hold cells 2,609 against 2,400; spare ties three a group against two (the floor of a group's 23 constant pins at eight a tie); clock tree power 9.87 mW in sign-off against release 1.2's 8.0 mW, which was set at 115 MHz. These were not derived again for 125 MHz and are listed as misses.
- The record file holds the figures of full pass 2, which the release's record check matched within its 2% (setup +0.322 ns in both, hold +0.061 against +0.058 ns, 43.80 against 43.81 mW); no run with `--record` followed on the release build.

Weaknesses found and left in:

- The control mutants that drop `u_labeler.read_pending`'s reset or load an event entry on every clock of its gate survive, and do not change the function, since the labeler's clock runs four cycles after a reset and an entry is read only once the tail has passed it.
- The bench cannot see a core reset clear the overflow causes, since every summary follows a field start, which clears them as well; the range checks, which CI runs, bind an assertion to the labeler that catches a lost reset (both causes clear during a core reset, and the overflow flag equal to the OR of both causes in every cycle).
- The macros' outputs are not observed by scan: in test mode each read register takes the registered write data, so each DOUT net and the select's input from it are untested by the scan test (two stuck-at faults on each of the 508 read register bits, counted from the netlist, not by a fault simulator), and the SRAMs' BIST pins are tied inactive.
- The SRAM clock lead is taken back by a delay buffer on 19 macro clock leaves in the ECO stage, which took 0.13 ns off the read paths' setup; they are still the worst paths at +0.322 ns.
- The standalone equivalence checker runs on the placed netlist in CI; sign-off's equiv and rtl checks cover the final netlist, with 790 of 39,236 compare points resting on 20,000 random cycles.

The release 1.4 record found that the flow's own timing of a layout read from its DEF gave 0.05 ns less setup, 0.017 ns less hold and later clocks than of its database. The cause: the platform's RC script gives Via1 to Via4 2 ohms and TopVia1 0.4 ohms, a tenth of the technology LEF's values, and the flow's first session that set them wrote them into the technology of every later database, while a session that reads the DEF takes the LEF's, as sign-off's extraction does. The flow now gives every via the LEF's resistance, and the own checks that time the routed layout read sign-off's own extraction once sign-off has run, so they give sign-off's figures.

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
