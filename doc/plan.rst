Skate-SPA block plan
====================

Skate-SPA measures solder paste on a printed board from a stream of heights. It removes the board's own height, cuts the paste into segments on each line, joins segments into blobs across lines, and sums each pad's paste. At the end of a field it sends one summary record and one record per pad. The block is one flat level, ``skate_spa``, in IHP SG13G2, clocked at 115 MHz, with 15 SRAM macros. Ports, records and registers are specified in the interface document. This document specifies the function behind them, the sizes and margins, the floorplan and the clocking.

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

The build parameter ``TILES_X`` is the number of board reference tiles across a line (16). It must be a power of two from 8 to 32. A tile is ``2^S`` beats wide, where ``S`` is ``GEOMETRY.TILE_SHIFT`` (1 to ``log2(1024/TILES_X)``), so a tile is ``Wt = 2^(S+2)`` heights and a line ``NB = TILES_X * 2^S`` beats. A band is ``Hb = 2^B`` lines, where ``B`` is ``GEOMETRY.BAND_SHIFT`` (0 to 5). A field has ``LINES+1`` lines (up to 4,096). Short lines use the same logic as full ones, which lets the testbench run short cases.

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

At the end of the last line of each band, every tile gets a new estimate ``E[t] = floor((2*sum + count) / (2*count))``, the mean rounded half up, or ``E[t] = Q[t]`` when ``count`` is 0. Then ``P[t] = Q[t]``, ``Q[t] = E[t]``, and the sums and counts are cleared. The new rows apply from the first line of the next band. A band that the field's end cuts short gives no estimate. One shared sequential divider computes the means, tile by tile as each tile's last line passes, and the input stage holds ``hgt_ready`` low at the start of the next band until the divider has finished. At 64 beats a tile the divider finishes long before, so full-size lines never wait.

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

Union by rank bounds the depth of the parent chains at 8, since a root of rank ``k`` has at least ``2^k`` labels under it and at most 511 are allocated.

Label recycling
~~~~~~~~~~~~~~~

A label is in use on the current line when a run has been kept with it, or when a union has made it a child. At each end of line, every allocated label that is not in use on that line is freed, and the in-use marks are cleared. All labels are freed at the start of a field.

This keeps every label that a run of the line just ended can reach through the parent table. A run is kept with a root. Every label that later lies between that run's label and its root was made a child on the same line, and the final root was kept as a run by the segment whose union made it the root. A label that no run of the line uses is not needed on the next line, even if it was a root with runs on the line before, because no run that remains refers to it.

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

The pipeline from the input registers to the segment queue never stalls. The input stage alone controls the flow with ``hgt_ready``, which is registered. The queue holds closed segments until the labeler takes them, and ``hgt_ready`` is 0 while the queue holds more than its threshold, so that the beats still in flight always fit in the queue.

Labeler work is counted in cycles: a segment costs one cycle, and each union, each extra parent step and each read that waits for a write in flight costs more. The labeler keeps up with the input, and the two cycle limits below hold, while no stretch of a line carries more labeler work than its beats plus the queue threshold. The peak workload, a fine-pitch field with at most one segment every two beats and no unions, meets this with a wide margin. Denser input stalls the input and stays exact.

Cycle budgets
-------------

=================== ===================================================================================================
Item                Budget
=================== ===================================================================================================
line                1,024 beats plus stalls; at most 1,105 cycles a line for the peak workload of 512 segments a line
                    (the bench's ``line_cycles`` figure: the most cycles between the first and the last accepted beat
                    of a line, plus one, with the source always valid)
segments            at least 512 on every line of the peak workload (``line_segments``, the fewest on any line)
summary record      ``rec_valid`` with ``rec_summary`` at most 24 cycles after the field's last beat is accepted
                    (``summary_cycles``)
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

Scan is full, with muxed-D flip-flops (sg13g2_sdfrbp), in eight chains of at most 800 flip-flops. Chains 0 to 6 hold the core domain and chain 7 the AXI domain, so no chain crosses a clock. Every clock gate takes ``scan_en`` on its test enable. In test mode the reset synchronizers pass the reset pins through. Every SRAM input is driven by a flip-flop and every SRAM output is captured by one, and in test mode each wrapper returns its registered write data in place of the macro's output, so the macros send no unknown into capture. The BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.
