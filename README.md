# Skate-SPA

Skate-SPA is the paste volume and bridge analyzer of a 3D solder-paste inspection processor. It takes four 12-bit heights a cycle with their pad IDs, subtracts a board reference interpolated between tiles, cuts the paste into segments, joins them into blobs across lines with a run-length union-find labeler, detects bridges between pads and sums each pad's volume, area and moments. At the end of a field it streams a summary record and one 64-bit record per pad. It is one flat block, `skate_spa`, in IHP SG13G2, with 15 SRAM macros and 55,023 synthesized cells at 8 reference tiles, running `clk` at 125 MHz (8.0 ns) and `axi_clk` at 62.5 MHz (16.0 ns) from release 2.0 on; releases up to 1.4 ran at 115 MHz. There is no hierarchy of hardened partitions, so no flat-timing script across levels is needed.

![routed layout](doc/layout.png)

The picture shows the routed design of run `release-2.3` (a clean clone at commit ebe4a72, drawn with `make picture`): the stream band under the north pins, four macro rows around a central corridor, the two channels between them, and the signal wiring.

## Status

Release 2.3 is commit ebe4a72: release 2.2's function with the segment queue's hold rules mended, built again on all layers. The queue's threshold counts 6 items without the one that the labeler takes in the cycle, slots 0 to 3 are bounded by it and hold 9 entries of what the labeler reads, and the volumes and moments go to a list of 20 in queue order, so the queue holds no field within the plan's work condition while the labeler keeps up, and lines of at most 512 segments that close in bursts take 1,024 cycles (block plan, "Flow control"; the cause is in `runs/release-2.3.rst`). In a clean clone at that commit one `make signoff` with `--record` rebuilt the design from synthesis and gave SIGNOFF OPEN: 28 checks passed and the goal `bench_max_summary_cycles` is open, so the release is **not signed off**. Every own check passed, and `make views`, `make reports`, `make hold-cells`, `make tree-timing`, `make picture` and `make extra-rules` followed on the same build (`runs/release-2.3.rst`). The commits after ebe4a72 add the hold checks (`make hold-checks`), rename a constant of the case generator (the cases regenerate unchanged) and change the records, the documents and the layout picture only.

The summary bound is the one target missed. The specification asks for the summary record at most 24 cycles after the last height of every field. The block meets it on every field within the labeler work condition of the plan (20 cycles at most in the bench), and misses it on fields whose last beats close more labeler work than the 15 cycles that the record path's 9 leave: the bench's slowest field takes 42 cycles, and a field's last beat alone can hold 21 cycles of work. Four attempts are recorded in `runs/summary-bound.rst`; two are in the design and two were dropped because they slowed the peak workload's lines. A faster labeler at the field's end was not tried.

The RTL was frozen at commit ebe4a72 (block plan, section "Freeze"), with 301 flip-flops over release 2.2.

| Target | Bound | Measured | Run |
|---|---|---|---|
| clock periods | `clk` 8.0 ns, `axi_clk` 16.0 ns, shift 40 ns, in every mode's SDC, the bench and the views | 8.0 and 16.0 ns in the functional SDC and the views' functional SDC, 40 ns in shift and capture; the bench takes 8.0 and 16.0 ns from `design.json`; sign-off's period 8.0 ns | release-2.3 |
| setup, hold, capture hold | at least +0.10, +0.05 and +0.10 ns, every mode and corner | +0.154 ns (func, slow), +0.054 ns (fast, the height input `hgt_data[34]` into `in_data[34]`), capture-mode hold +0.131 ns (fast, `make capture-hold`) | release-2.3 |
| port budgets | the limits' delays in nanoseconds | sign-off's sdc check passes the limits' delays (heights 3.5 ns, records 4.3 ns, AXI 7.8 ns); on the views the worst port path has +0.751 ns of setup and +0.0495 ns of hold (`in_data[34]`, where sign-off reads +0.054 ns) | release-2.3, `make views` |
| line cycles, segments, readout | at most 1,105, at least 512, at most 4,096 cycles; lines of long segments and of segments in bursts at most 1,105 | 1,024, 512, 3,766; 1,024 on the `long_segments` case; 1,024 on the `burst_segments` case (1,276 before the mend) | release-2.3, bench |
| summary record | at most 24 cycles after the last height, every field | **missed**: 42 cycles on the bench's slowest field (random pads at the east end of every line), 30 on a field whose paste lies in its last two beats; at most 20 on every field within the plan's work condition. The cause is the labeler's work at the field's end, one step a cycle, after which the record path takes 9 cycles; parent chains at the end add 4 cycles a step | release-2.3, bench |
| power | lines at most 46.0 mW, readout at most 21.0 mW | lines 44.75 mW (sign-off); readout 20.67 mW (`make reports`) | release-2.3 |
| drop, current density | 1.6% at the lines' power; 60% of the LEF DC limit at 1.25 times it, every grid wire and via | drop 0.52% (5.63 mV, VSS); Metal1 0.403 (VSS) and 0.277 (VDD) of 0.600 mA/um at 1.25 times, every layer and via within its limit (`make supply-em`) | release-2.3 |
| clock | insertion at most 3.0 ns, skew over all sinks at most 0.6 ns, registers' skew at most 0.30 ns, SRAM lead 0 to 0.3 ns, the trunk rule | insertion 2.609 ns, skew over all sinks 0.349 ns, registers' skew 0.259 ns, lead 0.162 ns, trunk rule met on every trunk net (`make clock-tree`, `make clock-trunk`, on sign-off's extraction) | release-2.3 |
| scan | sixteen chains of at most 800 flip-flops, shift simulation passes | 14 core chains of 783, one of 780 and the AXI chain of 310 (12,052 flip-flops with the spares), shift simulation passes in 1,631 cycles | release-2.3, `make scan-shift` |
| spares | groups within 200 um of every logic cell | 83 groups placed, largest distance 185.61 um | release-2.3, `make spare-cells` |
| cells | synthesized count within the limits' ceiling | 55,023 of 62,000 (release 2.2: 52,472) | release-2.3 |
| bench, mutants, coverage | at the specification's limits, the locked bench unchanged | bench 16 of 16 (12 runs), lock unchanged, drawn mutants 96.7% (29 of 30), control 85% (17 of 20), lines 100%, branches 98.29%; four-state bench 12 of 12; hold checks 12 of 12 with both faults caught | release-2.3, `make hold-checks` |
| extra DRC rules | pass on the final GDS | pass, drc 3 of 3 (862 rules, no marker) in 3,794 s on one core for each deck, on the release build (density not checked, the SRAMs' insides left to the kit) | release-2.3, `make extra-rules` |
| sign-off | SIGNOFF PASS and every own check in one `make signoff` from a clean clone | SIGNOFF OPEN (28 passed, the summary goal open), every own check passed | release-2.3 |

Other figures of the release: 3,093 hold cells by `make hold-cells` (1,848 at SRAM pins, 1,039 at data inputs, 67 at scan data inputs, 139 other), 61 of them on paths under 1 ns of setup slack, the worst at 0.194 ns; reset recovery 4.438 ns (core) and 13.803 ns (AXI) at slow, removal 0.499 and 0.427 ns at fast (`make tree-timing`); 70,747 movable cells and 1,321,914 um2 without the spares (`make area`), 1,287 spare cells in 83 groups.

Earlier releases:

- Release 2.2, commit b9aa1c4: not signed off, the summary goal open (`runs/release-2.2.rst`). Its queue holds the input on lines whose segments close in bursts, which release 2.3 mends.
- Release 2.1, commit 809f658: not signed off, the summary goal open (`runs/release-2.1.rst`). Its queue holds the input on lines of long segments, which release 2.2 mends.
- Release 2.0, commit 326c1b1: signed off; the 125 MHz grade on all layers (`runs/release-2.0.rst`). Its labeler has both faults that release 2.1 mends.
- Release 1.4, commit 1e3d7eb: signed off; revision 2 as a metal-only ECO on release 1.3.1's layout at 115 MHz (`runs/release-1.4.rst`). Its patch, scripts, sign-off configuration and make rules stay in `eco/release-1.4/`, outside the build and CI, and run at that commit. The scripts that a later change in metal would use again stay in use: the mask comparison, the DEF splice and the spare check with its list of used spares.
- Release 1.3.1, commit 8c1ec6a: signed off at 115 MHz (`runs/release-1.3.1.rst`); the base of release 1.4.
- Release 1.3, commit 5207add: signed off; its reports stopped in the power by unit and its bench left the case `bridge_events` out (`runs/release-1.3.rst`).
- Release 1.2, commit e53f91f: signed off (`runs/release-1.2.rst`).
- Release 1.1, commit 532a1f8: signed off (`runs/release-1.1.rst`).
- Release 1.0, commit acdbea7: not signed off (`runs/release-1.0.rst`).

Open, with what limits each:

- The summary bound, above, pending in `signoff/pending` with 42 cycles.
- Targets of earlier releases that were not derived again for 125 MHz, measured on release 2.3's layout by `make area`, `make hold-cells` and `make reports`: other placement and repair buffering 7,482 against release 1.3's 4,700; movable cells and area 70,747 and 1,321,914 um2 against 64,000 and 1,225,000; hold cells 3,093 against 2,400; spare ties three a group against two (the floor of a group's 23 constant pins at eight a tie); the clock group's power 9.91 mW in `make reports` against release 1.2's 8.0 mW, set at 115 MHz (sign-off's own clock figure was not read).
- The record file holds the release run's figures, written by its `--record`; no record check compared them, since the release bars need nothing open.

Weaknesses found and left in:

- The drawn mutant that never sets `u_labeler.list_done` survives. By a reading of the RTL, a list that completes without a finish (a last union, or a label not yet supplied) is scanned again and completes in the same cycle, so the mutant changes neither the records nor the timing; this was not proved. The control mutant that drops `u_labeler.read_pending`'s reset survives as before, since the labeler's clock runs four cycles after a reset.
- The case generator flags the fields that the bench holds to 24 cycles with the work count of the labeler before parts and passes ("Bench cases", section "Labeler work"), which the locked cases keep; the plan's work table is the present labeler's.
- The bench cannot see a core reset clear the overflow causes, since every summary follows a field start, which clears them as well; the range checks, which CI runs, bind an assertion to the labeler that catches a lost reset.
- The macros' outputs are not observed by scan: in test mode each read register takes the registered write data, so each DOUT net and the select's input from it are untested by the scan test (two stuck-at faults on each of the 508 read register bits, counted from the netlist, not by a fault simulator), and the SRAMs' BIST pins are tied inactive.
- The standalone equivalence checker runs on the placed netlist in CI; sign-off's equiv and rtl checks cover the final netlist.
- The views read func, shift and capture hold at +0.0495 ns, at the height input `in_data[34]`, under the target of +0.05 ns, where sign-off reads +0.054 ns; the difference between the hand-off SDC's timing and sign-off's on this path was not traced.
- The control mutant that loads an event entry of the blob table without a push (`u_blob.event_first_a`, mutant 96) survives; release 2.1's run set it aside. By a reading of the RTL it changes nothing: `blob_ready` falls above 3 waiting events, so at most 8 are ever queued, and when an operation completes without a bridge at most 7 are, so the tail entry that it overwrites is free and is written again by the next push before it is read. This was not proved.
- 61 hold cells sit on paths under 1 ns of setup slack (mostly `u_table.response_data`, and reads of `u_bank_even.u_acc_vol`, `u_labeler.u_run_a` and `u_blob.u_blob_hi`), the worst at 0.194 ns; 18 did at release 2.2. The hold cells rose from 2,475 to 3,093, 594 of them at data inputs: 239 on the segment queue's slot and group entries, whose gated clocks come about 0.18 ns after the encoder's registers at fast, and the rest on the pad banks' pipeline and the configuration registers. At global routing the hold repair found 522 endpoints under its margin against 386 at release 2.2. Not traced further.
- Control mutant 107, which lowers slot 4's limit of the segment queue from 1 entry to 0, survives sign-off's bench: the extra hold costs a line at most a few cycles, which no figure or budget of the locked bench sees. `make hold-checks`, which CI runs, catches it (its fault `tail_limit.sv` forces the same rule).
- The plan's work table takes the labeler's run window as always loaded. At a line end the labeler loads it again and takes no entry for 7 cycles, so on fields whose entries wait through every line end, as the `malformed` case's fields of long segments to the line's end, the labeler falls behind and the queue holds the input although the case generator flags the fields within the work condition; their lines take 1,028 cycles (block plan, "Flow control").
- Against release 2.2, the overflow case's first and sixth fields, both outside the work condition, give their summaries 35 and 33 cycles after the last beat (26 and 23 before), since the higher threshold leaves more of their work queued at the last beat; both stay below the listed 42.

The flow gives every via the technology LEF's resistance, as sign-off's extraction does, and the own checks that time the routed layout read sign-off's own extraction once sign-off has run.

## Tools

The project needs the installed sign-off command `signoff`; the design is signed off only when it gives SIGNOFF PASS and the project's own checks pass. It also needs the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions. OpenROAD draws the layout picture and KLayout merges the GDS. Python 3 with pytest runs the reference model's tests. Everything that names the four implementation tools lives in `tools/`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/skate_spa.toml --only lock,design,bench,mutants,coverage`, the model's tests, the bad cases of every check the project writes and of the reports, the four-state reset simulation, the range, gate and hold checks, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and the scan shift simulation on the placed design, the equivalence check of the placed netlist against the RTL, and the early sign-off run on the placed DEF.

`make signoff` builds from a clean checkout through routing to GDS, runs the whole sign-off and then the project's own checks on the final layout. `make views` writes the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode, the pin order and pin table) and checks them, and `make reports` writes the timing reports and the drop, current density and power reports at the power of the workload field's lines, with the readout's power beside it; both need the sign-off report of the same build, and `doc/integration.rst` describes them. `make grid-map` writes the supply grid's current map from the sign-off's drop check (taps, horizontal current across the macro halos, the worst rails with their via stacks, and a picture), `make range-checks` runs every bench case with assertions bound to the RTL on array indices and the labeler's rank, and `make bench-four-state`, one of the own checks, runs every bench case on the RTL in four states from an unknown start, where sign-off's bench is two-state. `make hold-cells` counts the hold cells of the repaired placement, or of the layout that `HOLD_LAYOUT` and `HOLD_PARASITICS` name, by the pin that each serves, and `make scan-hold-loss` measures the hold that scan data inputs, SRAM input pins and data inputs lose from the global routes to the extracted layout, which sets their hold margins. `make gate-checks`, which CI runs, runs every bench case with the new clock gates forced open and an assertion on each gate's enable, and forces each enable low once. `make hold-checks`, which CI runs, runs every bench case with the segment queue's hold asserted against the plan's hold rules, counted again from the queue's ports, and forces each rule tighter once. `make unit-power`, part of `make reports`, gives the power of both windows by unit and by clock gate, with the spares in a row of their own; it stops when its rows do not sum to report_power's total within 0.004 mW, and names every pin that it left out because the timer gave the pin's net as NULL. `make extra-rules` runs the kit's extra DRC rules on the final layout in a folder of its own (over an hour on one core). `SUPPLY_EM_SCALE` gives `make supply-em` the figures at another power. Other targets: `synth`, `place`, `cts`, `route`, `gds`, `picture`, `equivalence`, `early`, `own-checks`. Results go to `build/`. `THREADS` sets the thread count of every tool run (4 by default).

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
