Design review
=============

The plan was reviewed before design work on the requirements and the plan alone. Each finding below was worked through with a concrete case, and the fix is part of the specification (block plan and interface document). The last column names the bench run (``+test=NAME`` in ``design.json``) or the flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Paste over pad 5, bare board and pad 6 on one line gives three segments, and the middle one overlaps nothing above, so the bridge between 5 and 6 was missed.
     - serious
     - The encoder marks a segment that starts right after the previous one (``cont``), and the labeler puts the previous segment's blob first in its join list.
     - ``bridges``
   * - R2
     - A smear along pads 5, 6 and 7 wrote partners for 5 and 6 only.
     - serious
     - Every newly met non-zero pad gets the blob's first pad as partner, and the first partner written is kept.
     - ``bridges``
   * - R3
     - A partner update and a segment of the same pad in flight lost one of two writes.
     - serious
     - Partner updates queue per bank and use the bank's read-modify-write pipeline in cycles with no segment, with the same forwarding.
     - ``bridges``, ``backpressure``
   * - R4
     - A pad centered at x 3,929 with 2,400 heights of mean paste 500 overflowed a 32-bit moment about the origin.
     - serious
     - Moments are taken about the pad's nominal center, read from the nominal table per segment. The largest pad is stated and saturation is flagged.
     - ``malformed``
   * - R5
     - Toggle handshakes between the two reset domains replayed a write or completed a read falsely after one reset alone.
     - serious
     - Level request and acknowledge, cleared at both ends by either reset; reset-driven crossing signals pass a two-flop synchronizer.
     - ``core_reset``, ``axi_reset``
   * - R6
     - A field after an AXI reset alone ran on reset configuration.
     - serious
     - ``CTRL.ENABLE`` resets to 0 and ``hgt_ready`` stays low until it is set.
     - ``axi_reset``
   * - R7
     - Running out of labels stalled the labeler and deadlocked the input.
     - serious
     - No stall on exhausted labels or run-line entries: the overflow label, a sticky flag, exact pad sums.
     - ``overflow``
   * - R8
     - 512 dots in the first 256 beats of a line broke either the line budget or the summary bound.
     - serious
     - The plan states the condition under which both figures hold, and denser input stalls and stays exact. The workload ends with the densest stretch that the condition allows.
     - ``workload``
   * - R9
     - "Test pins change only under reset" made capture impossible.
     - serious
     - Only ``test_mode`` changes under reset; ``scan_en`` toggles with both resets deasserted.
     - scan shift simulation
   * - R10
     - Two 512x64 macros did not fit beside a 450 um corridor in a 1,395 um half-row.
     - serious
     - A 200 um corridor, each 512x64 macro beside a 512x32 or the 512x16 one in a 1,520 um half-row.
     - floorplan stage and floorplan check
   * - R11
     - Combinational DIN broke the test rule on SRAM inputs; registering it without wider forwarding lost sums.
     - serious
     - DIN is registered in the wrapper and forwarding covers the last three writes.
     - ``backpressure``
   * - R12
     - A locked goal named a figure that no run printed.
     - minor
     - The workload prints ``FIGURE line_segments``.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An arch: a blob's leg ends on one line while the other continues. Freeing the label at the passed run let a new blob on another pad reuse it, giving a false bridge two lines later.
     - serious
     - A label is freed only at an end of line, and only when no run kept on that line and no union made on it uses it (block plan, "Label recycling").
     - ``bridges``
   * - S2
     - Labeler work left out unions and parent lookups; a chain of 100 unions needed about 300 cycles of dependent reads. Counted then at one cycle a parent step and spread over the beats of the segment, it let a field end with three walks of eight steps in its last 45 beats, and the summary came 98 cycles after the last beat.
     - serious
     - Union by rank bounds parent chains at 19 steps (row U1). The plan counts labeler work in the cycles that the labeler spends (4 a parent step, 1 a run overlapped or passed over, 1 a partner update, 1 a line end), at the beat that closes the segment, and states the condition for both cycle limits as at most 4 cycles of work waiting after any beat. Deeper walks stay exact and are not covered by the limits.
     - ``workload``, which also streams the three fields of ``summary_end``. Each ends with 4 cycles of work waiting (in a parent walk, in four unions, in a union and a bridge), and their summaries come 17, 17 and 20 cycles after the last beat.
   * - S3
     - After a core reset alone the next field ran on cleared nominal tables without notice.
     - serious
     - A core reset clears ``CTRL.ENABLE`` and sets ``STATUS.CORE_RESET``; software reloads the table and enables again.
     - ``core_reset``
   * - S4
     - Pad changes in every lane of a line's last beat close five segments, but the encoder was planned for four.
     - serious
     - The encoder and queue take five segments on a line's last beat.
     - ``malformed``
   * - S5
     - An AXI reset just before a start of field let a field start on a mix of reset and old configuration.
     - serious
     - The configuration is copied while ``hgt_ready`` is 0, and ``hgt_ready`` rises only after ``ENABLE`` has been seen 1 for three cycles after the copy.
     - ``axi_reset``
   * - S6
     - The SRAM test bypass paths are active only in capture, which neither timed mode checks, so hold fixing never saw them.
     - serious
     - A hold check in the capture mode (``test_mode`` 1, ``scan_en`` 0) at slow and fast is one of the project's own scripts, and that mode joins hold repair.
     - capture hold check (``make capture-hold``)
   * - S7
     - A core reset 23 to 29 ``clk`` cycles after a table read's address handshake still gave OKAY with correct data, up to 7 cycles after the reset, where the interface promised SLVERR for every access in flight. The AXI side had taken the response before the reset reached it.
     - minor
     - The interface states the window: SLVERR for a reset at most 20 cycles after the handshake, OKAY (with the entry's data for a read) from 25 cycles on, either in between, and SLVERR for any response raised more than 5 ``axi_clk`` cycles after the reset.
     - ``core_reset``, which sweeps a core reset over every cycle of a table read and a table write

Third review
------------

This case was found by the first placement of the full design, and the fix changed the scan ports, so it was taken through the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The full design has 11,505 flip-flops, 11,195 of them in the core domain. Seven core chains then hold 1,600 flip-flops each, twice the limit of 800, and the shift time doubles.
     - serious
     - Sixteen chains: ``scan_in`` and ``scan_out`` are 16 bits wide, chains 0 to 14 hold the core domain (at most 747 flip-flops each) and chain 15 the AXI domain. The west edge holds 38 pins.
     - floorplan check, scan shift simulation

Fourth review
-------------

These cases were found by working the labeling rules through with label recycling, and by reading the index warnings of synthesis against the RTL. The index rows need no fix, and each gives the reason that the index stays in range. Their assertions are bound to the RTL by module name, and every bench case runs with them in the simulator through ``make range-checks``, which also forces each index out of range once and expects its assertion to fail. Sign-off's own bench can't carry them, because it runs the same bench on flat netlists and refuses a bench that reaches inside the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan bounded parent chains at 8 steps by the 511 labels, but recycling frees the labels under a root that keeps its rank. A field of 1,546 lines builds 16 roots of rank 12 and joins them pairwise into rank 16, which the parent table's 4-bit rank field writes as 0. Pad sums and bridges stay exact, because the union's direction doesn't change a record, but union by rank no longer bounds the chains.
     - serious
     - The plan states the bound with recycling, rank 19 and walks of at most 19 steps. The parent table's rank field is widened to 5 bits in ``run_labeler``. The range checks' rank assertion, which requires a union of equal ranks to raise the rank, failed in ``rank_chain`` on the 4-bit field and passes on the 5-bit one.
     - ``rank_chain``, which checks the records on the RTL and the netlists, and the range checks. Its chain of 12 steps is walked in the line after the union.
   * - U2
     - Synthesis warns that ``board_ref`` reads its three-entry row queue with a 2-bit index (``queue_read``), which could read past the end.
     - minor
     - None needed. ``queue_read`` is reset to 0 and wraps from 2 to 0, so it never reaches 3. The assertion checks it whenever a row value is taken (``start_load`` or ``center_next``).
     - range checks, every bench case
   * - U3
     - Synthesis warns that ``segment_queue`` reads its seven group entries with a 3-bit index (``group_read``) and the five entries of each of slots 0 to 3 with a 3-bit index (``read_pointer``).
     - minor
     - None needed. ``group_read`` wraps from 6 to 0 and each slot's ``read_pointer`` from 4 to 0, and both are reset to 0. The assertions check ``group_read`` while ``q_valid`` is 1, and a slot's pointer while that slot supplies the output entry.
     - range checks, every bench case
   * - U4
     - Synthesis warns that ``record_stream`` reads its three engines' ``done``, ``engine``, quotients and overflow flags with a 2-bit index (``out_ptr``), ten reads in all.
     - minor
     - None needed. ``out_ptr`` is reset to 0 and wraps from 2 to 0. Since ``done[out_ptr]`` feeds the output register in every cycle, the assertion checks ``out_ptr`` in every cycle out of reset.
     - range checks, every bench case

Fifth review
------------

These cases were worked through the clock gates, the scan order and the power windows of release 1.2. The gate rows are covered by ``make gate-checks``, which runs every bench case with the new gates forced open and an assertion on each gate's enable, and forces each enable low once to see its assertion fail.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A nominal-table write between fields with ``CTRL.ENABLE`` at 0 reaches a pad bank whose pipeline is idle. A request gate that opens on the bank's own work alone leaves the macro's request registers unclocked, the write is lost, and ``table_port`` waits for ``tbl_done``.
     - serious
     - The nominal table's request gate opens on ``tbl_req`` as well as on a segment's read and a clearing or readout access, and the table handshake (``tbl_pending``) stays on the free clock.
     - ``axi_tables`` (writes with ``CTRL.ENABLE`` at 0), gate checks
   * - P2
     - The readout starts with the record stream idle. A unit gate that opens on ``active`` alone never clocks the ``start`` that sets it, so no record is sent and the core waits for ``readout_done``.
     - serious
     - The record stream's enable holds ``start`` and ``readout_done`` besides ``active``, the engines, the captured pad and the output valids.
     - every bench case, gate checks
   * - P3
     - A part streamed right behind the previous one accepts its first beat in the first cycle that ``hgt_ready`` rises. A labeler gate that opens on its own work misses the ``field_start`` that clears ``labeler_done``, so the drain ends at once and the new field's records come early.
     - serious
     - ``field_start`` is a term of every unit enable that it clears, and the labeler's enable also opens when ``labeler_done`` would change, since it follows the blob table's idle.
     - the back-to-back parts of the bench cases, ``core_reset``, ``axi_reset``, gate checks
   * - P4
     - A gate sits higher in the tree than its registers, so its enable must arrive before an earlier clock edge. An enable taken from the blob table's bridge decision, which comes from the macro read and the merge, or from the labeler's parent words, would lose the setup of the slowest paths.
     - serious
     - The labeler's parent words and every macro read register keep the free clock or a gate on a registered strobe; the blob table's event entries take the tail pointer and the stage 3 valid, a step ahead of the bridge decision. The new gates are timed after the tree with propagated clocks.
     - sign-off slack of the release run
   * - P5
     - The chains were stitched by location before the tree, so neighbours in a chain sat on leaves far apart in arrival, and shift hold took 2,705 hold cells in release 1.1.
     - moderate
     - After the tree each chain is ordered by clock leaf from the latest arrival to the earliest, and scan data inputs get a hold margin derived from the measured loss from global routes to the routed layout.
     - ``make hold-cells``, ``make scan-shift`` on the final netlist
   * - P6
     - A gate that delays work, or a bench that waits longer, stretches a power window: the same energy over more cycles reads as less power.
     - moderate
     - The unit power report gives each window's length in cycles and its energy per field, and the release record holds both windows against release 1.1's 16,396 and 3,766 cycles.
     - ``make reports`` of the release run
   * - P7
     - The blob table's history registers loaded in every cycle, and a forwarded record fed back into the merge, so with no operation in flight they kept changing and the unit gate could never close without losing a state that the RTL defines.
     - minor
     - The pipeline and history entries load only valid operations. Their values without a valid are never read.
     - every bench case, gate checks

Sixth review
------------

These cases were worked through the area recovery and the spare cells of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A cap on placement's buffers that ignores the fanout floor: ``scan_en`` reaches 11,979 pins and the core reset 9,931, which need at least 1,674 and 1,405 buffers at eight loads a buffer. Turning placement's buffering down without the trees, or counting their buffers as another kind, only moves cells between rows of the count.
     - moderate
     - The four high-fanout nets get trees of their own, planned at eight loads a buffer, and their target is set from that floor. The area report finds every tree from its root through buffers and inverters, whatever their names, and counts placement's buffering and the repair that follows it together.
     - ``make area`` of the release run, bad cases in CI
   * - A2
     - A spare flip-flop with a tied clock, or one left off the chains, is never shifted, fails the scan checks and leaves its scan path untested. One clocked free draws clock power in every cycle. One behind a gate tied closed is unclocked to the timer, and the chain input that it drives is unconstrained.
     - serious
     - The spare flip-flops sit on the chains behind their group's gate, whose test enable is ``scan_en`` and whose enable is the inverted core reset, and their power is reported in both windows.
     - ``make spare-cells`` (bad cases for a tied clock, a flop off the chain and a tied gate enable), ``make scan-shift``, sign-off's constrained check
   * - A3
     - A tie target below the floor of eight pins a tie: 5,013 constant pins need at least 627 ties, 644 by macro and polarity.
     - minor
     - Ties share at most eight pins within 200 um, by macro and polarity, and the target of 700 is above that floor.
     - ``make area`` of the release run
   * - A4
     - An area figure that leaves cells out, such as fill, spares or cells of a kind that the report does not know, reads smaller than the layout.
     - moderate
     - The report fails on a cell of no kind and on a total that differs from the placement's own movable area for the same layout, and gives the fixed spares apart.
     - ``make area`` bad cases in CI
   * - A5
     - Power targets with no room for the spares: their clock gates sit on the free tree and are clocked in every cycle.
     - minor
     - The spares' power is reported in both windows, and the gates' clock pins count in the lines' power that sign-off judges.
     - ``make reports`` of the release run

Seventh review
--------------

These cases were worked through the bench, the reports and the area targets of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 25 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A testbench that selects its cases from a fixed list: a case added to the bench rows without its name in the list is never run, and a mutant that only that case kills survives.
     - moderate
     - The testbench's list names ``bridge_events``, and the bench rows of ``design.json`` carry ``+test=bridge_events``; the bench stops on a case name that is not in its list, so a row without its name fails rather than passing empty.
     - sign-off's bench and mutants (the bench rows of ``design.json`` against the testbench's list)
   * - R2
     - A report that stops, or silently leaves part of the design out, on the release layout: the power by unit stopped at one pin whose net the timer gave as ``NULL``.
     - moderate
     - The dump writes such a pin as a skip line, and the report counts and names the skipped pins. The sum of the units, top and the spares' row must equal report_power's total within the rounding it states, or the report stops.
     - ``make unit-power-cases`` (a total that does not close, a skipped pin that must be named), ``make reports`` of the release run
   * - R3
     - A target set on a count that includes cells which the flow removes and rebuilds, or below the fanout floor of the pins that it serves: the target reads as a miss of the design while it is below what the flow can reach.
     - minor
     - The area report counts placement's buffering and repair together with the cells that timing-driven placement removed and repair rebuilt, and the tie count is set against the floor of eight pins a tie for each spare group's 23 constant pins. Targets set on such counts are recorded with their floor.
     - ``make area`` of the release run

Revision 2 review
-----------------

These cases were worked through the plan for revision 2, the metal-only ECO of "Revision 2: overflow causes" in the block plan, against the released design and its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 25 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new bench run for the line overflow makes thirteen runs, one more than sign-off takes, and the design check fails before any netlist is judged.
     - serious
     - The new scenarios join the ``overflow`` case, and the bench keeps its twelve runs.
     - the revision's sign-off (design and bench, also in CI through ``make eco-bench``)
   * - E2
     - The flags' flip-flops push full nets past the fanout limit of eight: most leaves of the core reset tree hold eight loads, and a group's high tie drives eight pins.
     - serious
     - Both flip-flops come from a group that holds a spare clock gate, and their reset comes through that gate's enable inverter and one more spare inverter. Ties only lose pins. The ECO script stops on a changed net with more than eight loads.
     - the ECO script's net list (``changed_nets.txt``), the revision's sign-off (electrical)
   * - E3
     - A revision sign-off run from the main tree judges the unpatched RTL, testbench and cases, so ``rtl`` differs at ``rec_data[4]`` and the registers test reads the old ID.
     - serious
     - The revision is signed off from the patched copy's root with its own configuration. The lock check has no lock beside the copy and is not applicable there; the base's run compares the lock.
     - ``make eco-signoff`` and ``make eco-bench``
   * - E4
     - One new bit for the line overflow hides a label exhaustion in any field that also overflows a line, since both give bits 1 and 4.
     - serious
     - Bit 4 for the line overflow and bit 5 for the label overflow, on two flip-flops, and bit 1 for either.
     - the ``overflow`` case of the patched bench (each cause alone, both in one field)

Fast grade review
-----------------

These cases were worked through the plan of the 125 MHz grade, "Fast grade: 125 MHz on all layers" in the block plan, against the released design, its run records and the kit's slow Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 25 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The released worst path, an SRAM read, fails at 8.0 ns: release 1.3.1's +0.457 ns at ``u_labeler.u_run_b.rd_data[26]`` stands at -0.24 ns, and the SRAM lead (0.258 ns, capped at 0.3 ns by the skew over all sinks) wins back only 0.04 ns. In that layout the read register sat far from its pin: an inverter drove 0.38 pF of wire after DOUT, and the enable flip-flop's hold select sat in the data path beside the test-mode select.
     - serious
     - Budgets per macro type from the Liberty; the read register loads on its gated clock alone, so the hold select goes; only the test-mode select stands between DOUT and the register, which the flow places within about 30 um of its pin; the read paths of every macro type reach +0.10 ns through clock tree and global routing before other work.
     - trials 1 to 4 (``runs/fast-grade-trials.rst``: every read path over +0.10 ns after global routing from trial 1 on, +0.210 ns the least in trial 2 and +0.452 ns in trial 4), and sign-off's slack
   * - G2
     - The budget rows leave out the derate and the +0.10 ns margin, so a 7.3 ns path of the logic row arrives at 7.73 ns against 7.39 ns.
     - serious
     - One derivation for every row, in the plan's budget table: 6.86 ns derated between registers, heights 3.79, records 2.91, ``rec_ready`` 2.99, AXI 7.49 and 7.41 ns.
     - the plan's budget table; sign-off's slack with the grade's margin as a goal
   * - G3
     - Freezing at placed timing within 5% of the period lets through layouts that end under +0.10 ns, since the SRAM lead that made up most of the gain after placement at 115 MHz is already used.
     - serious
     - The RTL is frozen when a trial through clock tree and global routing reaches +0.10 ns of setup at slow with hold repairable; the freeze is declared in the plan with its commit.
     - trial 4 (+0.163 ns after global routing, hold repaired) and the freeze at commit 8191579 in the plan
   * - G4
     - The 600 flip-flop allowance overflows fifteen chains of 800: 11,402 core flip-flops and 600 more make 12,002 against 12,000, and a seventeenth chain would widen the scan ports that the locked testbenches fix at 16 bits.
     - serious
     - At most 598 new core flip-flops, 550 as the working figure, each counted in the commit that adds it.
     - the counts in the commits and in the plan's table of RTL changes (22 added), and ``make scan-shift`` (16 chains of at most 800)
   * - G5
     - The power targets leave less room than the plan's own additions: 44.5 mW leaves 1.21 mW over 43.29 mW, while 600 flip-flops cost 1.42 mW and layouts of one RTL varied by up to 1.1 mW.
     - serious
     - Targets derived openly: 43.3 mW plus 550 flip-flops at 2.4 uW plus 1 mW of repair and upsizing, so 46.0 mW over the lines and 21.0 mW over the readout.
     - sign-off's power goal and ``make reports``
