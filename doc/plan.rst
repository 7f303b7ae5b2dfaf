Skate-SPA block plan
====================

Skate-SPA measures solder paste on a printed board from a stream of heights. It removes the board's own height, cuts the paste into segments on each line, joins segments into blobs across lines, and sums each pad's paste. At the end of a field it sends one summary record and one record per pad. The block is one flat level, ``skate_spa``, in IHP SG13G2, clocked at 125 MHz, with 15 SRAM macros. Ports, records and registers are specified in the interface document. This document specifies the function behind them, the sizes and margins, the floorplan and the clocking.

Data flow
---------

Heights enter at four per cycle and pass, in order, the input stage, the board reference, the segment encoder and the segment queue. The queue feeds the run labeler and the two pad banks together. The labeler and blob table find blobs and bridges and send bridge partners to the banks. At the end of a field the record stream reads both banks and sends the records.

=============== ================================= =============================================================== ================================
Unit            Module                            Function                                                        Memories
=============== ================================= =============================================================== ================================
input stage     ``skate_spa``                     input registers, beat and line counters, field control,
                                                  configuration copy, flow control
board reference ``board_ref``                     board height per tile and band, reference subtracted
segment encoder ``segment_encoder``               paste threshold, segments and their sums
segment queue   ``segment_queue``                 closed segments in order, lag measure for flow control
labeler         ``run_labeler``                   runs of two lines, union-find of labels, label recycling        run-line buffers, parent table
blob table      ``blob_table``                    blob records, bridge detection, partner updates                 blob tables
pad banks       ``pad_bank`` (even, odd)          nominal read, moments, read-modify-write of the sums            nominal table, four accumulators
record stream   ``record_stream``                 summary and pad records, clearing of the accumulators
registers       ``axi_regs``, ``table_port``      AXI4-Lite slave, registers, interrupt, table access
=============== ================================= =============================================================== ================================

Wrappers hold every kit cell that the RTL names: ``sram_1p_512x64``, ``sram_2p_512x32``, ``sram_2p_512x16``, ``clock_gate`` (sg13g2_slgcp_1), ``reset_sync`` and ``sync_2ff``.

Geometry
--------

The build parameter ``TILES_X`` is the number of board reference tiles across a line (8). It must be a power of two from 8 to 32. A tile is ``2^S`` beats wide, where ``S`` is ``GEOMETRY.TILE_SHIFT`` (1 to ``log2(1024/TILES_X)``), so a tile is ``Wt = 2^(S+2)`` heights and a line ``NB = TILES_X * 2^S`` beats. A band is ``Hb = 2^B`` lines, where ``B`` is ``GEOMETRY.BAND_SHIFT`` (0 to 5). A field has ``LINES+1`` lines (up to 4,096). Short lines use the same logic as full ones, which lets the testbench run short cases.

Board reference
---------------

The reference follows the board one band late. It keeps two rows of estimates, ``P[t]`` (older) and ``Q[t]`` (newer), one value per tile, both set to ``INIT_HEIGHT`` at the start of a field.

For a height at ``(x, y)`` the reference is computed as follows. All divisions are by powers of two and all numbers are integers.

1. ``r = y mod Hb`` and ``ny = min(r + Hb/2, Hb)``, with ``Hb/2`` rounded down (0 when ``B`` is 0).
2. The row value of tile ``t`` is ``R[t] = P[t] * (Hb - ny) + Q[t] * ny``.
3. ``u = x - Wt/2``. If ``u < 0``, then ``t0 = t1 = 0`` and ``nx = 0``. Otherwise ``t0 = floor(u / Wt)`` and ``nx = u mod Wt``, and if ``t0 >= TILES_X - 1`` then ``t0 = t1 = TILES_X - 1`` and ``nx = 0``, else ``t1 = t0 + 1``.
4. ``N = R[t0] * (Wt - nx) + R[t1] * nx`` and ``ref = floor((N + Wt*Hb/2) / (Wt*Hb))``.

So the reference is bilinear between tile centers and constant beyond the outer centers in x. Inside a band it starts halfway between the older and the newer row and reaches the newer row at the band's middle line. With one line a band (``B`` = 0) it is the older row.

The corrected height is ``hc = h - ref``, a signed number.

A height is accepted into its tile's estimate when its pad ID is 0 and ``|hc| <= REJECT``. Its tile is ``floor(x / Wt)``. Each tile keeps the sum and the count of the heights ``h`` accepted in the current band, wide enough for every height of a tile and band (14 and 25 bits at 16 tiles, 15 and 26 bits at 8), so they never overflow.

At the end of the last line of each band, every tile gets a new estimate ``E[t] = floor((2*sum + count) / (2*count))``, the mean rounded half up, or ``E[t] = Q[t]`` when ``count`` is 0. Then ``P[t] = Q[t]``, ``Q[t] = E[t]``, and the sums and counts are cleared. The new rows apply from the first line of the next band. A band that the field's end cuts short gives no estimate. One shared sequential divider computes the means, tile by tile as each tile's last line passes, and the input stage holds ``hgt_ready`` low at the start of the next band until the divider has finished. At 128 beats a tile (full lines with 8 tiles) the divider finishes long before the next band's first line reaches a tile, and the input waits about ten cycles at each band's end, between two lines, for the last tiles' divisions.

Segments
--------

A height is paste when ``hc >= THRESHOLD``. Its paste height is ``p = hc``, from 0 to 4,095. A segment is a longest run of consecutive paste heights on one line with one pad ID. A change of pad ID ends a segment and starts the next one at the next height, so several segments can close in one beat. A beat can close up to four segments, and the last beat of a line up to five (the one running in from the previous beat, three closed by pad changes inside the beat, and the one closed by the end of the line).

Each segment carries:

=========== ====== ===============================================================================
Field       Bits   Meaning
=========== ====== ===============================================================================
y           12     line
xs, xe      12     first and last x
pad         10     pad ID, 0 for paste on bare board
cont        1      1 if the height at ``xs - 1`` on the same line is paste (so only a pad change
                   split this segment from the one before)
V           24     ``sum p``, the segment's volume
Me          32     ``sum (xe - x) * p``, its moment about its east end, saturating at 2^32-1
=========== ====== ===============================================================================

The area is ``xe - xs + 1``. The encoder computes ``Me`` without a multiplier, since ``Me`` grows at each height by the volume already summed.

The segment queue passes segments in line order, then x order, with an end-of-line mark after the last segment of every line, also of a line with no segment, and an end-of-field mark after the last line.

Labeling
--------

The labeler joins the segments of a line to the runs of the line before. A run is a kept segment, ``(xs, xe, label)``, in one of two run-line buffers of 512 entries. One buffer holds the runs being written on the current line and the other the runs of the previous line, and they swap at each end of line. The buffers are empty at the start of a field.

There are 512 labels. Labels 0 to 510 are allocated to blobs and label 511 is the overflow label. The parent table holds, for each label, its parent and its rank. A label whose parent is itself is a root, and the root's blob record is the blob's. Each segment is processed as follows.

1. The join list is made of the blob of the segment before on this line if ``cont`` is 1, then the blob of every previous-line run that overlaps the segment, in x order. A run overlaps when ``run.xs <= xe`` and ``run.xe >= xs``. Each label is taken to its root by following parents. The overflow label and repeated roots are left out, keeping the order of first appearance.
2. If the list is empty, the segment opens a blob with the lowest free label, with rank 0 and an empty record. If no label is free, the segment takes the overflow label and the overflow flag is set.
3. The segment joins the first blob of the list: the blob's record meets the segment's pad and its area grows by the segment's area (see "Bridges").
4. Every further blob of the list is merged into the result, in list order. The union follows rank: the root with the higher rank becomes the parent of the other, and on equal ranks the first blob's root does, and its rank grows by one. The merged record is the first blob's record after it has met the other blob's first pad and then its second pad, with both areas added. It is stored at the new root.
5. If fewer than 512 runs were kept on this line, the segment is kept as a run with the root it now has. Otherwise it is not kept and the overflow flag is set.

A segment with the overflow label does none of steps 3 to 5 except keeping its run, so pad sums stay exact and only bridge detection is incomplete.

Union by rank does not keep the ranks within the 511 labels, because label recycling frees the labels under a root while the root keeps its rank. A root of rank ``k`` has still taken ``2^k`` allocations, because each rank is reached by the union of two roots of the rank below. A label that a union of equal ranks makes a child stays allocated for at least three lines when it had rank 0, since it was kept as a run on the line before, and for at least two lines otherwise, the line of the union and the next one. Rank ``k`` therefore keeps labels allocated for at least ``5 * 2^(k-1) - 1`` lines, counted once for each label and line, and a field has 511 labels on each of at most 4,096 lines, so no rank above 19 can occur. The ranks rise at every step of a parent chain, so no walk is longer than the highest rank. The parent table keeps the rank in 5 bits beside the 9-bit parent, since a 4-bit field holds ranks up to 15 only. The bench run ``rank_chain`` reaches rank 16 in 1,546 lines of 1,024 heights and then walks a chain of 12 steps, from a root of rank 0 through roots of ranks 1 to 11 to the root of rank 16.

Label recycling
~~~~~~~~~~~~~~~

A label is in use on the current line when a run has been kept with it, when a union has made it a child, or when a segment that joined a blob finishes with it as the root, whether the segment is kept or not. A label that a segment allocates is in use only when the segment is kept. At each end of line, every allocated label that is not in use on that line is freed, and the in-use marks are cleared. All labels are freed at the start of a field.

This keeps every label that a run of the line just ended can reach through the parent table. Each mark is made while its label is a root, so every parent entry that leaves a marked label is written later on the same line, by a union that marks its child. The parent of that entry is the root of the union's segment, which is marked when the segment finishes or, if a later union makes it a child first, by that union. Following parents from a marked label therefore meets marked labels only. The mark at a finish without a kept run is needed for the segments after a line's 512th: such a segment's union can make a new root above the roots of kept runs while no run holds it. A label that no run of the line uses is not needed on the next line, even if it was a root with runs on the line before, because no run that remains refers to it.

Bridges
-------

A blob record holds the blob's first pad ``f`` and second pad ``s``, both 0 when empty, and its area, saturating at 2^24-1. When the record meets a pad ``p``:

- if ``p`` is 0, nothing happens;
- if ``f`` is 0, then ``f = p``;
- if ``p`` is ``f`` or ``s``, nothing happens;
- if ``s`` is 0, then ``s = p``, the bridge flag is set, and two partner updates are sent: pad ``f`` gets partner ``p`` and pad ``p`` gets partner ``f``;
- otherwise the bridge flag is set and pad ``p`` gets partner ``f``.

A partner update sets a pad's partner only while the partner is still 0, so the first partner that reaches a pad is kept. Partner updates reach each bank in the order in which the labeler made them.

The largest blob area of the summary record is the largest area that any record other than the overflow label's reached during the field.

Pad banks
---------

Pad ``p`` lives in bank ``p mod 2`` at entry ``floor(p / 2)``. Each bank has a nominal table (one 512x64 macro) and four accumulator words per entry (four 512x32 macros):

====== ================================================================================================
Word   Content
====== ================================================================================================
VOL    volume, unsigned, saturating at 2^32-1
AREA   [21:0] area, unsigned, saturating at 2^22-1; [31:22] bridge partner
MX     x moment about the nominal center, signed, saturating at -2^31 and 2^31-1
MY     y moment about the nominal center, signed, saturating at -2^31 and 2^31-1
====== ================================================================================================

Every segment with a non-zero pad reads its pad's nominal entry on the way into the bank and adds:

- ``V`` to VOL and ``xe - xs + 1`` to the area;
- ``clamp((xe - CX) * V - Me)`` to MX and ``clamp((y - CY) * V)`` to MY, where ``clamp`` limits a value to the signed 32-bit range.

Every add saturates at its word's limits. An add whose exact result lies outside its word sets the field's saturated flag. Segments with pad 0 do not reach the banks. Pads above ``PADS.COUNT`` are summed like the others but get no record.

The largest pad is the one whose paste fits in a square of 64 by 64 heights around its nominal center. Its volume is at most ``4096 * 4095``, below 2^24, and its moments are at most ``32 * 4096 * 4095``, below 2^29, so no word of a pad within that size saturates. The area field needs 13 bits and has 22.

Each bank takes one operation per cycle into a read-modify-write pipeline: a segment, or in a cycle with no segment for the bank, a partner update from its queue. The accumulators are read through port B and written through port A. A read returns three cycles after its request, and a write lands in the macro at the end of the cycle after its request, so a read can miss the three writes before it. The bank compares the read's entry with those of the last three writes and forwards the newest match. The compare is made a cycle before the data returns, so that the cycle of the add holds only the registered data, a select, a 32-bit add and the write data register at the macro.

Records
-------

When the end-of-field mark has left the labeler, the partner queues are empty and both banks' pipelines are empty, the record stream sends the summary record, and then reads the pads from 1 to ``PADS.COUNT`` and sends their records (interface document, "Record stream"). Divisions are exact integer divisions as the formulas state, done by sequential dividers. Every accumulator entry of both banks is cleared before the next field can start.

Flow control
------------

The pipeline from the input registers to the segment queue never stalls. The input stage alone controls the flow with ``hgt_ready``, which is registered. The queue holds entries until the labeler takes them. It keeps what the labeler reads of an entry, ``xs``, pad and ``cont``, in five slots by the lane on which the entry closes, each slot a queue written at most once a beat: slot 0 takes the segments that end on lane 3 of the beat before and the parts, slots 1 to 3 the segments that end on lanes 0 to 2, and slot 4 a segment that ends on lane 3 of the line's last beat. A list of groups keeps the order of the beats that sent entries, with the line ends, and a list of sums keeps each entry's volume and moment for the pad banks in the order in which the labeler takes the entries. An item, an entry or a line end, counts from the cycle in which its beat enters the encoder until the cycle before the one in which the labeler takes it. ``hgt_ready`` is 0 in the cycle after either of these holds:

- the queue, the encoder and the beat entering it count more than 6 items, the queue threshold;
- slot 4 counts more than 1 entry.

It is also 0 while a band end waits for its reference rows ("Board reference") and outside a field. The labeler can take a beat's entries from the second cycle after the beat enters the encoder. While the work condition below holds and the labeler does the work that the table counts, the work waiting in any cycle, besides that cycle's own, is at most the condition's 4 cycles plus one cycle for each of the beat written and the beat entering, and every item is at least one cycle of work, so the count stays within the threshold and the queue holds no such field, however its entries come in bursts. The entries of slots 0 to 3 are among the queue's items, so the threshold bounds each of them too and they need no limit of their own: each holds the threshold plus 3 entries, 9, the beat that passes the threshold and the two beats in flight behind it before ``hgt_ready`` falls each bringing at most one. The group list also holds the threshold plus 3, 9 groups. Slot 4 holds its limit plus 1, 2 entries, because lines are at least 4 beats long, so of the beats in flight after a hold only one ends a line. The list of sums holds 20 entries in 5 banks of 4, so that each bank takes at most one entry a beat: the queue counts at most 6 items before the beat that passes the threshold, and that beat and the two behind it bring at most 13 entries (4 a beat, 5 in a line's last beat and 3 in a line's first). The beats still in flight after a hold therefore always fit in the queue.

The queue's entries are closed segments, line ends and parts. A part is sent at every beat that a segment covers wholly when it also covered the beat before wholly and the beat is not the line's last. It carries the segment's ``xs``, pad and ``cont`` with the last x of the beat before, in the slot of the segment running in, which no segment closes in such a beat. The labeler works a part as a segment that ends at that x, but keeps no run, allocates no label and sends no end of the blob operation, and the segment's join result carries to its next part or its closing entry. The pad banks ignore parts, and the blob table adds a segment's area with its last operation. The encoder also registers how far the line is cut: the start of a segment still open, or else the first x of the next beat. While no entry waits, the labeler drops every previous-line run that ends below that x, since no segment to come can overlap it.

The labeler takes one entry of a join list a cycle. Its work is counted in the cycles that it spends:

======================================================================= =====================================================
Item                                                                    Cycles
======================================================================= =====================================================
segment's closing entry                                                 1, shared with its last take unless that take is a
                                                                        union
part                                                                    1, shared with its last take
previous-line run that an entry overlaps                                1 each, again at every later entry that overlaps it
                                                                        (the next part or the closing entry of a segment
                                                                        that it reaches past, or the next segment)
previous-line run passed over: a take removes a run only when the       1 each, at the beat of the run's last height; none
entry's last x is at or past the run's end, and a run that no take      for a run after the line's last segment
removes is passed over
parent step from an overlapped run's label to its root, except for a    4 each (a parent read and three cycles of wait)
run taken again whose parent is already the segment's root
blob of the segment before (``cont``), at the segment's first entry     1, shared with the first overlapped run when that
                                                                        run has the same root or needs parent steps
partner update sent for a bridge                                        1 each
end of line                                                             1
======================================================================= =====================================================

An entry's work counts at the beat that sends it. That is a part's own beat, and for a closing entry the beat of the segment's last height, or the next beat when the last height is in lane 3 and not at the end of the line. The labeler keeps up with the input, and the line and summary bounds hold, while the work that counts in any stretch of beats of a field, line ends included, is at most the stretch's beats plus 4 cycles. A segment alone on a beat can therefore carry 5 cycles, for example a comb of four runs or a walk of one parent step. A walk of two steps, or a walk of one step to a run that the segment joins by a union, is outside the condition even on an empty line, so the parent chains of up to 19 steps that union by rank allows with label recycling are exact but not covered by the bounds. The peak workload, a fine-pitch field with at most one segment every two beats, each over one run, sends no part, and by the case generator's count ("Bench cases", section "Labeler work") meets the condition with at most 3 cycles of work waiting. Denser input stalls the input through the queue threshold and stays exact. The table counts a ``cont`` take and a run passed over in the same cycle as two and partner updates as labeler cycles, although the blob table sends them beside the labeler, and it takes the run window as always loaded. At a line end the labeler loads the window again and takes no entry for 7 cycles. When entries wait through the line end, as when segments run to the end of every line, the labeler falls behind by those cycles at each line and the queue threshold holds the input; the bench's lines of that kind take up to 1,028 cycles.

Outside the condition the summary comes 9 cycles after the last beat plus the labeler work still waiting then, which the queue threshold bounds in entries but not in cycles. The last beat alone can close five segments, each with a union and partner updates, and carry 21 cycles, more than the 15 that the bound leaves. The bench's slowest field takes 42 cycles, and a field whose last runs need parent steps takes 4 cycles more for each step.

Cycle budgets
-------------

=================== ===================================================================================================
Item                Budget
=================== ===================================================================================================
line                1,024 beats plus stalls; at most 1,105 cycles a line for the peak workload of 512 segments a line
                    (the bench's ``line_cycles`` figure: the most cycles between the first and the last accepted beat
                    of a line, plus one, with the source always valid)
segments            at least 512 on every line of the peak workload (``line_segments``, the fewest on any line)
summary record      ``rec_valid`` with ``rec_summary`` at most 24 cycles after the field's last beat is accepted, for a
                    field within the work condition of "Flow control" (``summary_cycles``); a field outside it can take
                    longer, and the bench's slowest takes 42 cycles
readout             all pad records and the clearing of both banks within 4,096 cycles after the summary, with
                    ``rec_ready`` held high
initialization      after a core reset, tables cleared in at most 520 cycles before ``hgt_ready`` can rise
=================== ===================================================================================================

Clocks and resets
-----------------

The core domain holds every unit but the AXI slave and its registers. ``axi_clk`` is divided by two from the source of ``clk``, so the two are timed together as related clocks and data crosses between them with ordinary setup and hold checks. Every signal from the core domain to the AXI domain is a level held for at least two ``clk`` cycles, because ``axi_clk`` samples every second ``clk`` edge. A signal that an asynchronous reset of its own domain can change at any time crosses into the other domain through a two-flop synchronizer.

A table access is a level request from the AXI domain and a level acknowledge from the core, both returning to 0 before the next access, and either reset clears both ends. The request's address and data are held while it is 1.

Modes
-----

There are two timed modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and both clock pins run at 25 MHz (40 ns). Capture is not timed by sign-off. ``test_mode`` changes only while both resets are asserted, and the full initialization follows its fall. ``scan_en`` toggles between shift and capture with both resets deasserted.

Scan is full, with muxed-D flip-flops (sg13g2_sdfrbp), in sixteen chains of at most 800 flip-flops. Chains 0 to 14 hold the core domain and chain 15 the AXI domain, so no chain crosses a clock. The design had 11,505 flip-flops at its first placement, 11,195 of them in the core domain, so fifteen core chains of at most 747 were needed, where the eight chains first planned would have held 1,600 each; release 1.2 has 11,538, and its core chains hold at most 749. Release 1.3 adds 172 spare flip-flops to the core chains, which then hold 760 each. Every clock gate takes ``scan_en`` on its test enable. In test mode the reset synchronizers pass the reset pins through. Every SRAM input is driven by a flip-flop and every SRAM output is captured by one, and in test mode each wrapper returns its registered write data in place of the macro's output, so the macros send no unknown into capture. The BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.

The chains are first stitched by location after a global placement, and are put in their final order after the clock tree. Each chain keeps its flip-flops, its ports and its length. Inside a chain the flip-flops follow clock leaf by clock leaf, from the latest clock arrival to the earliest, so that in shift a flip-flop captures no later than the one that drives its scan input, and shift hold is met by the order instead of by delay cells. A step to another leaf may capture at most 0.04 ns later than it launches at fast, counted on early and late arrivals with the credit of the shared clock path, and leaves whose arrivals at slow lie within 0.1 ns count as level, so that the chain takes the nearest of them. No chain ends on a flip-flop whose output feeds one other flip-flop's data input alone, such as a synchronizer's first stage, nor on one whose reset is tied.

Scan inputs carry shift data alone, and hold repair takes them to a margin of their own, derived from measurement instead of from the functional margins (0.10 ns after the clock tree and 0.15 ns at global routing). On the layout of release 1.1 the scan inputs that the global-route repair had left within 0.05 ns of its margin lost at most 0.07 ns of hold at fast in shift by the extracted layout, and sign-off's extraction reads up to 8 ps less than the flow's. So that sign-off still reads the target of 0.05 ns, the margin is 0.13 ns, and the ECO stage counts any hold under 0.06 ns, at a scan input or elsewhere, as a miss and repairs it to 0.08 ns.

Memories
--------

=================== ================================= ===== ================ ===================================================
Role                Kit macro                         Count Size (um)        Ports in use
=================== ================================= ===== ================ ===================================================
run-line buffer     RM_IHPSG13_1P_512x64_c2_bm_bist   2     784.5 x 191.3    one writes the current line, the other reads the
                                                                             previous line
parent table        RM_IHPSG13_2P_512x16_c2_bm_bist   1     402.6 x 219.8    B reads, A writes
blob table          RM_IHPSG13_2P_512x32_c2_bm_bist   2     685.5 x 219.8    B reads, A writes; a record is 64 bits across the pair
nominal pad table   RM_IHPSG13_1P_512x64_c2_bm_bist   2     784.5 x 191.3    AXI writes while idle, one read a segment, reads at
                                                                             record time
pad accumulator     RM_IHPSG13_2P_512x32_c2_bm_bist   8     685.5 x 219.8    B reads, A writes; cleared at readout
=================== ================================= ===== ================ ===================================================

The macros cover 2.195 mm2. Every wrapper registers the request at the macro pins and captures the read data in a register right at the macro's outputs, so a read returns three cycles after its request and a write lands at the end of the cycle after its request. The units forward every read that can miss a write in flight.

Sizes
-----

The synthesized netlist at the slow corner holds these cells (run ``synth-sizing``):

========== ======== ========== ================
TILES_X    Cells    Registers  Area (um2)
========== ======== ========== ================
8          50,868   11,505     3,125,284
16         51,867   11,989     3,154,587
32         53,731   12,929     3,210,463
========== ======== ========== ================

The areas include the macros. ``TILES_X`` is 8, the value nearest the planned size of 31,000 cells. The planned size was an estimate, and the labeler's label vectors, the segment queue and the pad banks' multipliers and forwarding registers take more than it allowed. The board reference takes about 130 cells a tile.

Timing
------

Releases up to 1.4 ran ``clk`` at 8.695 ns (115 MHz) and ``axi_clk`` at 17.39 ns. Release 2.0 is the 125 MHz grade: ``clk`` at 8.0 ns and ``axi_clk`` at 16.0 ns, with 0.26 ns setup and 0.05 ns hold uncertainty and 5% OCV at slow, 1.08 V, 125 C; its budgets are in "Fast grade: 125 MHz on all layers" below. The table here gives the budgets of the 115 MHz releases.

Synthesis, the layout flow, the sign-off timing, the hand-off views and the reports all read one stdcell Liberty, the kit's own at each corner. The flow platform ships an older revision of it, with the same delay tables but one capacitance for each input pin where the kit's gives a range; the timer takes the range's low end on early paths, so with the kit's views a capture clock arrives earlier and setup reads about 0.3 ns worse on the labeler's worst path. The layout stages repair setup to zero, and the routed database's ECO stage repairs every path under 0.45 ns to 0.55 ns in the flow's timer, which reads that path about 0.09 ns better than sign-off's extraction.

======================================= ============================================================================
Path                                    Budget at slow
======================================= ============================================================================
SRAM read to capture register           clock to DOUT 6.56 ns, then the test-mode mux and the register's setup; the
                                        capture register sits at the macro pins
accumulator read-modify-write           registered read data, a forwarding select decoded a cycle earlier, a 32-bit
                                        add and the write data register at the macro
SRAM inputs, hold                       DIN and ADDR hold is about 1.0 ns at slow and 0.4 ns at fast, met with delay
                                        cells at the macro pins after the clock tree
heights in                              3.5 ns outside, so the input registers sit under the pins
records out                             4.3 ns outside, so the output registers sit under the pins
AXI                                     7.8 ns in and out on 17.39 ns, registered at the pins
======================================= ============================================================================

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized for 53% utilization with the synthesized cells: 928,202 um2 of cells and 2,195,393 um2 of macros need a core of 5.89 mm2, which is 3,433.44 by 1,719.90 um after snapping to the sites and rows. The die adds 60.48 um on every side for the ring, 3,554.40 by 1,840.86 um, 6,543,200 um2. The outline was frozen at these figures with the RTL (``flow/settings.tcl``).

A corridor 200 um wide on the die's vertical center line crosses all four macro rows. It joins the stream band to both channels and carries the segment stream south, the nominal entries from channel A to channel B, and the readout data north.

==================== =========== ============================================================================================
Band, north to south Height (um) Contents
==================== =========== ============================================================================================
stream band          532.45      every pin's registers, input stage, board reference, encoder and queue, record stream, AXI
row 1, R0            219.77      run-line buffer A and blob table lo west of the corridor, blob table hi and run-line buffer B
                                 east, blob tables next to the corridor
channel A            143.11      labeler and blob table logic
row 2, MX            219.77      even nominal table and parent table west, parent table next to the corridor, odd nominal
                                 table east
gap                  22.15       rows 2 and 3 stand back to back
row 3, R0            219.77      even accumulators, volume and area west, x and y moments east
channel B            143.11      both banks' read-modify-write logic
row 4, MX            219.77      odd accumulators in the same order, flush with the south core edge
==================== =========== ============================================================================================

Each half-row is 1,616 um, which holds a 512x64 macro beside a 512x32 one with 20 um halos. No pin faces a die edge beside a macro, and the north pins land over the stream band's logic. The channel mouths carry soft placement blockages, so the channels keep the logic that serves their macros.

Every data and bus pin is on the north edge, in the pin-order file's order. Clock, reset and test pins are on the west edge, with ``clk`` at mid-height.

Power grid
----------

VDD and VSS are fed from the chip's TopMetal2 straps through five fixed taps a rail: two on the west edge at one quarter and three quarters of the core height, two on the east edge at the same heights, and one at the south edge's center. The block's supply pins are TopMetal1 shapes at the taps, and sign-off takes the same points as its sources.

================================ =====================================================================
Layer                            Use
================================ =====================================================================
TopMetal1                        ring (vertical sides, 10 um), straps north to south, 5 um every 50 um,
                                 each reaching both horizontal ring sides, and in each macro halo that
                                 faces cells a 5 um strap of a net that has none running through it
Metal5                           ring (horizontal sides, 15 um), straps east to west, 2 um every 14 rows,
                                 and over each SRAM 3 um every 24 um across its Metal4 supply pins;
                                 between the ring and the outermost macros, up to 250 um in, a 2 um strap
                                 in every second row, VSS and VDD in turn; every strap that ends at a
                                 halo is drawn across it to the halo's TopMetal1 strap of its net
Metal1                           cell rails, joined to every TopMetal1 strap by a via stack
================================ =====================================================================

The grid is sized from the currents of the drop check at 1.25 times the power of the workload field's lines at slow. The derated limits are 60% of the technology LEF's DC figures: 9 mA/um on TopMetal1, 1.2 mA/um on Metal2 to Metal5, 0.6 mA/um on Metal1, 0.84 mA a TopVia1 cut and 0.24 mA a Via1 to Via4 cut. The static drop limit is 2% a rail at 1.25 times that power, which is 1.6% at the power itself, because drop is linear in current.

At the lines' 48.9 mW on the release 1.0 layout each rail draws 45.3 mA. The taps share it unevenly, because most of the logic is in the stream band at the north: the two west taps carry 8.4 to 11.6 mA, the two east taps 6.7 to 8.4 mA and the south tap 8.9 mA (VSS) to 13.7 mA (VDD). At 1.25 times, a tap's ring side carries at most 7.3 mA each way, 0.73 mA/um of its 10 um, and a single TopMetal1 strap would carry the whole rail within its limit of 45 mA.

A Metal1 rail carries little current of its own. The densest bands draw about 14 mW/mm2 (28.5 mW in the stream band, 4.6 mW on the rows of the channel between rows 3 and 4), so a 50 um span of rail between two via stacks feeds 189 um2 of cells, 2.5 uW or 2.3 uA, and each half of the span carries about 1 uA, 0.3% of the rail's derated limit. A rail can reach its limit only by carrying current between two stacks at different voltages, in place of the grid above it. On the release 1.0 grid the rails of that channel carried up to 0.32 mA next to the west and east halos, 1.50 times the limit at 1.25 times, while the cells along them drew a few microamperes.

The current map of that layout gives the cause. The horizontal current of the macro rows has no path across a halo: the grid generator ends the SRAM grid's Metal5 straps inside each macro and the core grid's at the halo, so the current crossing the halo columns over rows 3 and 4 was zero on both rails, and the side taps' share for those rows went through the channel between them, where the rails carried as much as the two Metal5 straps (0.87 mA each on VSS at the west halo). Each halo that faces cells now holds a TopMetal1 strap of each net, the generator's where one runs through the halo and a new one where none does, and every Metal5 strap that ends at the halo is drawn across it to that strap. Each macro side then offers up to nine 3 um Metal5 straps a net, 32 mA at the derated limit, against 2.7 mA measured across the west halo of row 3 in run ``signoff-1.1``. Pieces and vias that would come within the kit's spacing of the other shapes are left out (371 pieces, mostly where two SRAMs face each other across one halo, and 8 vias), and so is an added TopMetal1 strap that finds no place in its halo 1.65 um from all other TopMetal1 (2 of 21).

Between the ring and the outermost macros the side taps' current turns from vertical to horizontal. With the core grid's 2 um straps every 14 rows a net, the rails there have more conductance across the band than the Metal5 (0.43 against 0.37 per um of height), so they carried half of the horizontal current. The cells in these regions are few, so a 2 um strap in every second row, VSS and VDD in turn, costs no routing that the logic needs: each net then has 2 um every 15.12 um, 1.3 per um of height with the core straps, and the rails take about a quarter of the current. The straps run up to 250 um in from the ring, which covers the whole side region beside rows 1, 3 and 4 and the channels between them, and the part of the wider region beside row 2 that is nearest the taps.

The grid generator also leaves out the part of a strap that runs only through the halo or over a macro of the south row, which cut 58 VSS straps off from the south ring, so the flow draws these straps down to the ring again with their ring vias. The measured figures come from sign-off's power and drop checks on the routed design; the README gives them with their run.

Clock tree
----------

``clk`` enters on the west edge at mid-height. Each clock's trunk runs from its pin through buffers that drive one load each, up to the first net that branches, and is routed with a double-width, double-spaced rule on every net, the delay buffers of ``axi_clk`` included. The router enters pins through up to 1.3 um of default-width wire on such nets, so the flow redraws these pin accesses at the rule's width after routing and routes again until the trunks carry no default-width wire. Insertion delay is at most 3.0 ns and skew at most 0.6 ns, both over every sink of the clock, SRAM clock pins included, at slow. The registers alone are within 0.30 ns of each other. The mean of the SRAM clock pins comes 0 to 0.3 ns before the registers' mean, because the worst setup paths start at SRAM read ports. ``axi_clk`` has its own small tree from the west edge to the north-west corner, balanced against ``clk`` at the crossing registers by delay buffers on its trunk.

The tree is sized from its loads at slow, with pin capacitances and drive from the kit's slow Liberty. Every register is a scan flip-flop whose clock pin presents 2.75 fF, an SRAM clock pin presents 3.79 fF and a clock gate 4.61 fF. The leaf wire is that of release 1.1 after routing, read from its final DEF with the flow's extraction: a leaf of eight sinks had 126 um and 16.8 fF of wire on average and 189 um and 24.5 fF at the 90th percentile, so such a leaf drives 39 fF, or 47 fF at the 90th percentile.

The Liberty allows 2.51 ns of transition at every cell input and 0.60 ns at the SRAM clock pins, and the constraints set no transition limit of their own. The limit that binds is sign-off's 150 ps at a register clock pin at typical. A buf_2's output transition at typical is 0.65 times that at slow, so the leaves aim at 0.20 ns at slow, 130 ps at typical. The resistance of a leaf's wire adds a few ps.

============ =========================== =========================== ========================
Leaf cell    Transition, 8 sinks, 39 fF  Transition, 8 sinks, 47 fF  Sinks within 0.20 ns
============ =========================== =========================== ========================
sg13g2_buf_1 256 ps                      304 ps                      5 to 6
sg13g2_buf_2 138 ps                      160 ps                      10 to 12
sg13g2_buf_4 88 ps                       99 ps                       19 to 23
============ =========================== =========================== ========================

Transitions are at slow with 0.13 ns at the input, and the sink counts run from the 90th-percentile wire to the average one. A buf_1 is held by the transition at five or six sinks. A buf_2 meets it with room at eight, so there the Liberty's fanout limit of 8, which sign-off holds on clock nets too, binds first. Every leaf is a buf_2 with at most eight sinks, spanning at most 200 um. The tree builder fills the leaves of free registers to 7.4 sinks on average, and those behind clock gates, whose registers lie apart, to 4.4 (release 1.1, 94 gates). Most of the tree's power goes to the leaves and their wires, since the registers outside clock gates are clocked every cycle, and a buf_2 takes 0.016 pJ a cycle inside against 0.029 pJ for a buf_4, with 2.45 fF of input against 3.46 fF.

A branch one level up drives up to eight leaf inputs, 20 fF, and in release 1.1 it had 53 fF of wire on average and 106 fF at the 90th percentile. A buf_4 drives these at 136 and 216 ps, a buf_8 at 79 and 118 ps. Higher branches run 0.5 to 3 mm with 140 to 470 fF, which a buf_8 drives at 130 to 380 ps and a buf_16 at 80 to 200 ps. The branches are built of buf_8 and buf_16. Slower edges inside the tree cost skew after routing, because the placement estimate overstates the transition at the far end of a long net (300 against 200 ps routed on the worst ones) and with it the delay of the next buffer. At eight sinks a leaf and eight loads a branch, the 11,238 sinks of ``clk`` need at least 1,405 leaves and five levels. The distances add the rest, and the tree has 8 to 10 levels.

The placement estimate prices clock wire by the layers it expects: short nets at 0.18 to 0.21 fF for each um of their pin box and nets over 800 um at 0.11 to 0.12 fF. Routed clock wire came to 0.123 to 0.138 fF/um at every length in release 1.1, so a tree balanced on the estimate came out with its long branches late after routing. The trees are therefore built with 0.128 fF/um on Metal2 to Metal5, and the flow's own values return once ``axi_clk`` is balanced. The sg13g2_buf_1 is kept out of the tree altogether, because its delay follows its load by 4.4 ps/fF, three and a half times as much as a buf_4's, and a wrong wire estimate turns into skew through it.

On the release 1.1 placement the ``clk`` tree reaches its 11,238 sinks between 1.658 and 2.112 ns at slow on extracted wires, a skew of 0.454 ns. The registers lie within 0.285 ns and the SRAM clock pins' mean leads theirs by 0.215 ns. ``axi_clk`` arrives between 1.985 and 2.031 ns (run ``clock-sizing``).

After routing the tree leaves single leaves at both ends of the registers' arrivals, which the placement estimate does not show: with the 177 gates of release 1.2 the earliest and latest tenth of a percent of the registers lay about 0.08 ns beyond the rest. The ECO stage therefore times the routed tree, and each leaf that drives registers alone and whose earliest register comes more than 0.26 ns before the latest register gets a buf_2 in front of its registers, where that keeps the leaf's own latest register within the latest one. In run ``signoff-1.2a`` this took 130 buffers, and the tree reaches the registers between 1.998 and 2.259 ns at slow, a skew of 0.261 ns, with the SRAM clock pins' mean 0.198 ns before the registers' mean and all 11,254 sinks within 0.465 ns. The tree has 3,246 buffers (2,616 buf_2, 46 buf_4, 536 buf_8 and 48 buf_16) in 9 to 12 levels, and draws 8.25 mW over the workload's lines.

Clock gating
------------

Every clock gate is an sg13g2_slgcp_1 behind the ``clock_gate`` wrapper and takes ``scan_en`` on its test enable, so that shift clocks every flip-flop. A gate's enable is the work of the registers behind it OR every request that another unit or the AXI side sends into them. Where registers load in every cycle from registers that have just settled, the gate stays open for a few cycles after its last request, and it opens for a few cycles after a core reset, so that those registers reach their idle values.

The unit gates and the gates added to stop units and register banks that idle together are these. The banks that release 1.1 already gated (the board reference's lanes, rows and sums, the encoder's beat and run registers, the segment queue's entries, the pad banks' pipeline stages, partner queue and write-back registers, the record stream's capture, engines and output, the table port's capture and the configuration copy) keep their enables.

=================================== ============================================ ==========================================================
Gate                                Registers behind it                          Enable
=================================== ============================================ ==========================================================
labeler unit                        every labeler register but the parent words  ``field_start``, queue valid, a segment in the input buffer,
                                                                                 a parent walk, a run read (``run_read``), a parent read
                                                                                 outstanding, a read or track valid in flight, a label fill
                                                                                 (candidate or group load), a blob operation valid, a change
                                                                                 of ``labeler_done``; held four cycles
labeler free bank (16)              32 labels of the free vector                 a field start or line end, or ``blob_ready`` with a valid
                                                                                 candidate label in the bank
labeler in-use bank (16)            32 labels of the in-use vector               a field start or line end, or ``blob_ready`` with one of the
                                                                                 step's possible labels (run, walk, current root, result,
                                                                                 candidate, overflow label) in the bank
blob table unit                     valids, forwarding, flags, event pointers,   ``field_start``, a blob operation, a stage or history valid,
                                    partner update outputs                       a queued event, a partner update valid; held two cycles
blob table stage (3)                one stage's operation                        the valid that moves into the stage
blob table accumulator              the running blob record                      stage 3 valid
blob table history (4)              one written record and its label             the valid that moves into the entry
blob table event (8)                one partner event                            stage 3 valid with the tail at the entry
record stream unit                  the whole stream, its own gates included     ``start``, ``active``, ``readout_done``, a captured pad, a busy
                                                                                 engine, ``rec_valid``, the skid valid, a fetch valid; held
                                                                                 two cycles
macro request (15)                  each wrapper's request registers             labeler: the labeler unit enable; blob table: the blob unit
                                                                                 enable; nominal table: a segment's read, a clearing or
                                                                                 readout access, ``tbl_req``; accumulators: the next
                                                                                 operation, any pipeline or write-back valid; the pad bank
                                                                                 gates are held two cycles
macro read (15)                     each wrapper's read register                 the registered read strobe (``read_done_q``) alone
input heights                       ``in_data``                                  an accepted beat (``starting``, ``field_beat``)
AXI configuration                   geometry, threshold, reject, initial height, a register write (``register_write``)
                                    pad count, table staging word
=================================== ============================================ ==========================================================

Some registers see every edge. The synchronizers and reset synchronizers must, and so do the AXI slave's handshake registers, which answer in the cycle after a request. The top's state machine and counters follow the height stream's handshake in every cycle. The labeler's parent words are on its slowest paths and keep the free clock, and so does every macro clock pin. The worst setup paths start at the macros' read ports, so a wrapper's read register is gated by its registered read strobe alone and sees no enable logic. The pad banks' valid pipeline and table handshake (``tbl_pending``) stay free, so that a table access between fields with ``CTRL.ENABLE`` at 0 is answered.

A gated bank that misses a load is a functional fault that the records may not show. Each new gate is therefore checked in every bench case with its clock forced open and an assertion on the enable at its pin: its registers may change only in a cycle whose enable is high (``make gate-checks``). The blob table's pipeline and history entries load only valid operations, and the pad banks hold the nominal table's address and data at zero between accesses, so that these registers settle between operations.

High-fanout nets and ties
-------------------------

Four nets reach thousands of pins: ``scan_en`` (every scan flip-flop and clock gate), the core reset after its synchronizer (every ``RESET_B`` of the core domain and the spare groups' gate enables), the AXI reset after its synchronizer, and ``test_mode``. They are buffered by a stage of their own after global placement and scan stitching, and repair leaves these trees and their nets alone. The loads of a net are split in two along the longer side of their box until each group has at most eight, the kit's fanout limit, and a leaf's loads lie within 100 um of its center. A buffer stands at the center of its group, and the levels are built from the leaves up to a root buffer beside the pin or the synchronizer's bypass mux. A buffer is sized from its input pins and its group's half perimeter as wire, at 1.5 times the signal wire capacitance for the branches of a Steiner tree: buf_1 up to 50 fF, then buf_2, buf_4, buf_8 and buf_16 each up to twice as much. The reset trees start at buf_2, because the timer read up to 0.73 of the supply on reset leaves driven by buf_1 from switching neighbours. After the clock tree and again on the routed layout, a tree buffer whose output slew at slow is over 1.25 ns, half the limit, is made one size larger.

No reset register is copied. The trees add delay between the synchronizers and the registers but every flip-flop still leaves reset on the same clock edge, because the release is a timed recovery path of one cycle at slow and holds several nanoseconds of slack. ``scan_en`` and ``test_mode`` are constant in every mode that sign-off times, so their trees are judged by slew, capacitance and fanout, and their latency at slow is given in the release record.

Constant pins share tie cells: at most eight pins a tie, within 200 um of its place, which keeps a tie's net under about 0.15 pF, half the default limit at its output. The pins of a macro share ties only with pins of the same macro and polarity. Ties and their nets are left alone by repair, and a tie that loses its loads (the scan data inputs that followed a tied data input until the chains were stitched) is not kept. The 98 flip-flops whose data input is tied are these:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Registers
     - Count
     - Purpose
   * - ``u_core_rst.first_q``, ``u_axi_rst.first_q``
     - 2
     - first stage of each reset synchronizer, which takes a one after reset
   * - ``core_alive``, ``axi_alive``, ``init_start``
     - 3
     - flags that rise in the first cycle after reset and start the alive signals of both domains and the table initialization
   * - ``cfg_last_beat[3:0]``
     - 4
     - low bits of the last beat of a line, ones for every allowed line length, loaded with the other configuration copies
   * - write data registers of the run-line, parent and blob table wrappers
     - 84
     - bits above the width that the unit writes, since the full-width register feeds the test bypass of every read bit in capture
   * - ``u_records.skid_data``
     - 5
     - reserved record bits, registered with the rest of the record

None of them was removed: each is either required by its function or keeps a wrapper's full width for the test bypass, and the four configuration bits would change the value that the comparison sees between reset and the first configuration load.

Spare cells
-----------

Spare groups let a later functional fix be made in the metal and via layers alone. They are added in layout, after global placement, and not in the RTL: an RTL instance of a gate whose inputs are constant is swept by synthesis unless kept by attributes, and its flip-flops would need names that the equivalence and register checks of sign-off then match against nothing. Added in layout, the spares are in the netlist, the DEF, LVS and the hand-off views, and the equivalence check holds ``scan_en`` at 0, where the spares drive nothing that the function reads.

Each group holds the design's most used small cells, enough for a fix of a few gates and two registers:

================ =================== ===== =========================================================
Function         Cell                Count Use
================ =================== ===== =========================================================
NAND, NOR        sg13g2_nand2_1,     2, 2  any two-input function with the inverters
                 sg13g2_nor2_1
inverter         sg13g2_inv_1        2     polarity, or a NAND or NOR from the other
AND-OR           sg13g2_a21o_1       1     an enable or a bypass in one cell
2:1 mux          sg13g2_mux2_1       1     a select between two sources
XOR              sg13g2_xor2_1       1     a parity or compare bit
buffer           sg13g2_buf_4        1     a long or heavy net of the fix
flip-flop        sg13g2_sdfrbpq_1    2     a register or a delay stage, on the scan chains
clock gate       sg13g2_slgcp_1      1     the flip-flops' clock, in one group of up to four
gate enable      sg13g2_inv_1        1     the clock gate's enable from the core reset, beside it
ties             sg13g2_tielo,       2, 1  the group's 23 constant inputs at eight pins a tie
                 sg13g2_tiehi
================ =================== ===== =========================================================

The logic cells have every input tied and their outputs open. The flip-flops take their clock from ``clk`` behind a spare clock gate, which serves up to four neighbouring groups and stands in the one nearest their center. Each gate's clock pin is clocked in every cycle, and with a gate in every group the gates and their share of the tree drew 0.41 mW over the lines (layout d1). The flip-flops sit on the scan chains with ``D`` tied low and ``RESET_B`` tied high, and their scan enable is ``scan_en``. The gate's test enable is ``scan_en``, so they shift in scan. Its enable is the inverted core reset, so they take the tied zero while the core is in reset, hold in capture and draw no clock power in function. A gate whose enable is tied low holds just as well, but the timer then reads the spare flip-flops as unclocked in every mode and leaves the scan inputs that they drive unconstrained (134 endpoints in the early run of layout a1), which sign-off does not accept. Three ties are needed because the group has 23 constant pins.

Groups are planned after global placement. The candidate sites are pairs of stacked rows that hold a group's two rows, and they are chosen greedily until every point of every row lies within 190 um of a group, with the logic cells weighing the choice. A logic cell can then be anywhere in the rows and still lie within 200 um of a group's center, which ``make spare-cells`` checks on the final layout. Covering only the cells of the global placement left 356 cells of layout c1 farther than 200 um, since incremental placement still moves them. The macro channels carry logic that serves their macros, so groups may stand there; the soft blockages where the corridor meets a channel are left free. The groups are fixed in place before the rest of the cells are legalized, and their logic cells and ties are left alone by repair.

A fix is mapped onto the spares by hand from the changed RTL: each new gate takes a spare of its function in the nearest group, its tie connections are cut and its inputs and output joined to the fix's nets. A flip-flop of the fix takes a spare flip-flop, with ``D`` from the fix's logic and ``RESET_B`` from the core reset tree where it needs a reset, and its group's gate enable is cut from the inverter and joined to the group's high tie, which opens the gate in metal. Such a change touches Metal1 to TopMetal1 and their vias only. The cells, their wells and diffusion, contacts and gate poly stay as drawn, and the changed nets are rerouted and checked as an ECO on the routed database.

Revision 2: overflow causes
---------------------------

Revision 2's function is in the RTL, the model, the bench and the cases themselves from release 2.0 on, and the rest of this section describes how release 1.4 made it as a metal-only ECO on release 1.3.1's layout. The ECO's scripts, its patch, its sign-off configuration and its make rules stay at release 1.4's commit (1e3d7eb), with the base that they patch. In the RTL of release 2.0 the overflow flag (bit 1) and its two causes are registers of the labeler on ``clk`` with the core reset, all three set by the same finishing segment and cleared at a field start, so bit 1 equals the OR of bits 4 and 5 in every cycle.

Revision 2 gives each cause of the summary's overflow bit a bit of its own. Bit 4 (``line_overflow``) is set when a segment finds 512 runs already kept on its line (step 5 of "Labeling"), and bit 5 (``label_overflow``) when a segment finds no free label and takes the overflow label (step 2). Bit 1 keeps its meaning. Both flags are cleared at the start of each field and by a core reset, and the ID register reads 0x5350_0002. ``STATUS`` gets no copy, because a copy in the ``axi_clk`` domain would need flip-flops on ``axi_clk`` and every spare flip-flop is clocked from ``clk``.

The revision is a metal-only ECO on the routed database of release 1.3.1, which make rebuilds from the committed files with the same checksums. The RTL, model, testbench and case changes are the patch ``eco/overflow_causes.patch``, which make applies to a copy of the repository beside the build folder. In the patched RTL the flags are registers of the labeler on ``clk`` with no clock gate and with the core reset, which is the clock that their spare flip-flops have once their gate is held open, so the equivalence check compares like with like. Synthesis of the patched RTL gives the reference netlist for equivalence, not the layout.

Mapping
~~~~~~~

The script ``eco/overflow_causes.tcl`` works on the base's final database. It takes the two flip-flops of the spare group nearest the labeler's signals that holds a clock gate, and every other gate of the fix from the group nearest the pins it serves. A base net that the fix taps must be wired on Metal1 to Metal4 alone and keep eight loads at most, or another net of the same signal is tapped, since a net whose pins change is routed again and wiring on Metal5 or TopMetal1 would change a frozen mask.

============== ======= ===================== ================================================================
Gate           Cell    Spare                 Function
============== ======= ===================== ================================================================
line_set       nor2    spare_g03_nor2_0      ``finish & ~keep``, which is finish with 512 runs kept on the line
label_set      nor2    spare_g03_nor2_1      ``finish & ~found``, where found is a label of the segment or a free one
line_hold_n    nor2    spare_g82_nor2_0      ``~(line_flag | line_set)``
label_hold_n   nor2    spare_g82_nor2_1      ``~(label_flag | label_set)``
line_next      nor2    spare_g28_nor2_0      ``~(field_start | line_hold_n)``, into the line flag
label_next     nor2    spare_g28_nor2_1      ``~(field_start | label_hold_n)``, into the label flag
line_flag      flop    spare_g28_flop_0      bit 4
label_flag     flop    spare_g28_flop_1      bit 5
flag_reset     inv     spare_g28_inv_0       the core reset for both flags, from the gate's enable inverter
line_far       buf_4   spare_g28_buf4_0      the line flag across the stream band
label_far      buf_4   spare_g82_buf4_0      the label flag across the stream band
rec4_next      a21o    spare_g02_ao21_0      ``rec_data[4]``'s input, OR ``start & line_flag``
rec5_load_n    nand2   spare_g02_nand2_0     ``~(start & label_flag)``
rec5_next_n    mux2    spare_g02_mux2_0      the inverted input of ``rec_data[5]``, forced low by the summary's load
id_load_n      nand2   spare_g09_nand2_0     ``~(read_load & id_word)``, the load of an ID read
rdata0_next    mux2    spare_g70_mux2_0      ``s_axi_rdata[0]``'s input, forced low by an ID read
rdata1_next    a21o    spare_g40_ao21_0      ``s_axi_rdata[1]``'s input, OR the load of an ID read
============== ======= ===================== ================================================================

The fix takes 16 logic cells, the gate enable inverter of group 28 among them, and 2 flip-flops of the 86 groups' 1,334 spares. Group 28's clock gate has its enable cut from its inverter and tied to the group's high tie, so the gate is held open. The flags' ``RESET_B`` takes the core reset through that inverter and one more spare inverter, so no leaf of the core reset tree gains a load. The flip-flops stay on their scan chain, and the six other flip-flops behind that gate (of groups 3, 77 and 82) are now clocked in every cycle, with their data still tied low.

The new summary bits reach ``rec_data[4]`` and ``rec_data[5]`` as OR terms qualified by the summary's load select, ``start``, since the summary's bits 4 and 5 were constant 0 in revision 1. The data input net of ``rec_data[5]`` has wiring on Metal5, so the inverter that drives it takes a new input instead: the summary's load forces that input low when the flag is set, and leaves it as it was for every other load. The ID's bits 0 and 1 change in the read data's input logic, qualified by the load of an ID read (``read_load & id_word``) and not by the ID's address alone, since the read address register resets to the ID's word.

Wiring and masks
~~~~~~~~~~~~~~~~

The fix changes the pins of 44 nets: the 15 new nets, the tapped base nets, the data inputs of the four changed registers, the flags' scan outputs, and the ties that lose the used spares' pins. No net ends with more than eight loads. Only these nets are routed. In a scratch session from the edited database, every other net is made special, with its shapes as special wiring, so that the router can neither move nor route it again; the changed nets are routed on Metal1 to Metal4, and their wiring alone is spliced into the patched DEF (``scripts/splice_def.py``). Every other net keeps its wiring byte for byte.

The plan had the new nets cross row 1 through the corridor, where the base is most congested, so the corridor's free tracks across row 1 are counted before the fix is placed: 8 of 417 Metal2 tracks and 3 of 417 Metal4 tracks. In release 1.3.1 the labeler's overflow logic was placed in the stream band beside the labeler's channel mouth, so none of the fix's nets crosses row 1.

The masks that change are Metal1 to Metal4 and Via1 to Via3. Cont, the front-end layers, Metal5, TopMetal1, Via4 and TopVia1 are unchanged, which ``scripts/mask_layers.py`` checks on the GDS against the base's, and the revision's ``[frozen]`` table checks on the DEF.

Fast grade: 125 MHz on all layers
---------------------------------

Release 2.0 runs ``clk`` at 8.0 ns (125 MHz) and ``axi_clk`` at 16.0 ns (62.5 MHz), still divided by two from the source of ``clk``, with scan shift at 40 ns. The uncertainty, the 5% OCV and the corners stay. The port delays stay in nanoseconds (heights 3.5 ns, records 4.3 ns, AXI 7.8 ns), since the neighbors' budgets do not shrink with the block's. The cycle bounds stay in cycles: at most 1,105 cycles a line, which is a line rate of 113 kHz at 125 MHz, at least 512 segments a line, the summary at most 24 cycles after the last height and the readout within 4,096 cycles. The design description gives the bench 8.0 and 16.0 ns, which set the power window. The function is revision 2's (ID 0x5350_0002). The outline, pins, pin order, supply taps and grid stay; macros may move within their rows, and every cell, the spare groups with them, is placed again.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

Each budget is at slow and already takes off 0.26 ns of uncertainty, the grade's 0.10 ns setup margin and the 5% late derate. A scan flip-flop (sg13g2_sdfrbp_1) takes 0.40 to 0.43 ns from clock to output and needs 0.32 to 0.35 ns of setup.

======================================= ============================================================================
Path                                    Budget at slow, 8.0 ns
======================================= ============================================================================
register to register                    8.0 - 0.26 - 0.10 - 0.43 - 0.35 = 6.86 ns derated, 6.53 ns of Liberty delay,
                                        before the skew between the two leaves
SRAM read to its read register          clock to DOUT with one register's load 6.47 ns (512x64), 6.41 ns (parent
                                        table, 512x16) and 6.61 ns (512x32) in Liberty, 6.79, 6.73 and 6.94 ns
                                        derated; 8.0 - 0.26 - 0.10 - 0.35 leaves 0.50, 0.56 and 0.35 ns, plus the
                                        macro's clock lead, for what stands between DOUT and the register
accumulator read-modify-write           one cycle, as the specification requires, within the register budget
heights in                              8.0 - 3.5 - 0.26 - 0.10 - 0.35 = 3.79 ns from the pin to the first register
records out                             8.0 - 4.3 - 0.26 - 0.10 - 0.43 = 2.91 ns from the clock to the pin
``rec_ready`` in                        8.0 - 4.3 - 0.26 - 0.10 - 0.35 = 2.99 ns, so it loads one register stage
AXI                                     7.49 ns in and 7.41 ns out on 16.0 ns
======================================= ============================================================================

A clock gate's enable is checked at the gate's own clock pin, which is earlier than the registers' mean, so a path that ends at an enable has less than these budgets. Only paths under +0.795 ns of slack at 8.695 ns need work, since the cut to 8.0 ns takes 0.695 ns and the grade keeps a 0.10 ns margin.

The grade's goals stand in the sign-off configuration, since the specification's limits give the longest periods allowed: period at most 8.0 ns, setup at least +0.10 ns, hold at least +0.05 ns, and at most 46.0 mW over the workload's lines. The readout's target is 21.0 mW.


RTL changes for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a class of paths from the trials through the clock tree and global routing (record ``runs/fast-grade-trials.rst``). The flip-flops that each adds count against the grade's allowance of 598 in the core, 550 as the working figure.

========================================= ================================================ ============
Change                                    Class that called for it                         Flip-flops
========================================= ================================================ ============
read registers load on their gated clock  SRAM read: the enable flip-flop's hold select    0
alone                                     stood beside the test-mode select after DOUT
``rec_ready`` loads one register stage:   ports: ``rec_ready`` reached ``field_number``,   1
gate enables without it, the last         the report registers and two gates' enables
record's take registered
the reject bound's negative copied with   other: the board reference's line sum from the   13
the configuration                         configuration through a negation
the reference shifts copied with the      other: the tile reference's corrected heights    8
configuration                             through a 4-bit adder before the shifter
the accepted heights summed as a          other: the line sum through a chain of three     0
balanced tree                             additions
========================================= ================================================ ============

Test mode keeps a select a bit between DOUT and the read register, and nothing else: in test mode the registered write data replaces the macro's output. Synthesis maps the select to one or two cells a bit (866 cells before 508 read registers in trial 4; the other read bits have no register, since nothing reads them). The other choice, the read clock held off in capture, would take the select out of the path but leave the read registers' capture unknown unless the macro's output were defined, and the read register's scan data is shifted either way. With the select, the macro's outputs are not observed in capture: each DOUT net and the select's input from it (two stuck-at faults on each read register bit) are not tested by scan, counted from the netlist and not by a fault simulator; the SRAMs' BIST pins are tied inactive, so nothing in this block tests them.

Floorplan changes for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins, supply taps, grid and macro places stay. The flow finds every read register and its test-mode select from the netlist, forward from each DOUT pin (``flow/read_registers.tcl``), places the selects in the row nearest the pins outside the macro's halo and the registers in the next two rows, each as near its pin's x as free sites allow, and holds them through global placement. The spare groups' site plan avoids those sites. Every via takes the technology LEF's resistance in the flow, as in sign-off's extraction.

Freeze
~~~~~~

The grade's RTL is frozen at commit 8191579. Trial 4 on that RTL (``runs/fast-grade-trials.rst``) reached +0.163 ns of setup at slow through the clock tree and global routing, with hold repaired in every scene (+0.101 ns at fast) and no endpoint under +0.10 ns; every macro type's read path stood at +0.452 ns or more. The grade adds 22 flip-flops to the core, within the allowance of 598, so fifteen core chains of at most 800 still hold the core's flip-flops and the scan ports stay 16 bits wide. Release 2.1 changes the RTL once more, for label recycling and flow control (sections "Label recycling" and "Flow control"), and its RTL is frozen at commit fc77df5. The change adds 23 flip-flops (the parts' marks in the encoder, the queue and the labeler, and the cut line's 13 bits). Its first layout through global routing had +0.237 ns of setup at slow, with the labeler's paths the worst, and +0.103 ns of hold at fast, so it went on to sign-off without a trial. Release 2.2 changes the segment queue's hold count (section "Flow control"), and its RTL is frozen at commit a793e51. The change adds no flip-flop. Its first layout through global routing had +0.019 ns of setup at slow, on the height input's enable into ``in_data`` and the reads of one accumulator macro, which hold cells on the registers' data pins had slowed, and +0.101 ns of hold at fast. The hold repair now keeps 0.4 ns of setup on the paths that it delays (commit b9aa1c4), and the layout of that flow had +0.168 ns of setup and +0.101 ns of hold at global routing, so it went on to sign-off without a trial. Release 2.3 changes the segment queue's threshold and depths and adds its list of sums (section "Flow control"), and its RTL is frozen at commit ebe4a72. The change adds 301 flip-flops (11,886 synthesized): slots 0 to 3 grow from 5 to 9 entries but keep only the 23 bits that the labeler reads, the 56 bits of the sums move to a list of 20 entries, and the group list grows from 7 to 9. With the grade's 22 and release 2.1's 23, the core has taken 346 of the allowance of 598 flip-flops, and its fifteen chains hold at most 783. The synthesized netlist holds 55,038 cells, 2,551 more than release 2.2's, within the ceiling of 62,000. Its first layout through global routing had +0.250 ns of setup at slow and +0.100 ns of hold at fast, so it went on to sign-off without a trial. Later changes of the layout leave the RTL as it is; a change of the RTL after the freeze needs a new trial.
