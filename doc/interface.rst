Skate-SPA interface
===================

Skate-SPA takes four solder-paste heights per clock from the height front end, measures the paste on every pad of a field and sends one summary record and one record per pad to the DMA. Software loads the nominal pad table and the configuration over AXI4-Lite. This document specifies everything that can be seen at the ports and registers. The algorithms behind the records are specified in the block plan, sections "Board reference" to "Records".

Ports
-----

All data and bus pins are on the north edge and all clock, reset and test pins on the west edge. The pin-order file ``constraints/skate_spa.pins`` is the reference for pin positions.

============== ===== ===== ========= ==========================================================
Port           Dir   Width Clock     Function
============== ===== ===== ========= ==========================================================
clk            in    1               core clock, 125 MHz (8.0 ns) from release 2.0; 115 MHz
                                     (8.695 ns) up to release 1.4
axi_clk        in    1               AXI clock, 62.5 MHz (16.0 ns) from release 2.0, 57.5 MHz
                                     up to release 1.4, divided by two from the source of
                                     ``clk``; its rising edges coincide with every second rising
                                     edge of ``clk``
rst_n          in    1               core reset, active low, asynchronous assertion
axi_rst_n      in    1               AXI reset, active low, asynchronous assertion
test_mode      in    1               scan test mode, 0 in functional operation
scan_en        in    1               scan shift enable, 0 in functional operation
scan_in        in    16              scan chain inputs (chain 15 is in the ``axi_clk`` domain)
scan_out       out   16              scan chain outputs
hgt_valid      in    1     clk       height beat valid
hgt_ready      out   1     clk       height beat ready
hgt_sof        in    1     clk       start of field, on the first beat of a field
hgt_eol        in    1     clk       end of line, on the last beat of every line
hgt_data       in    88    clk       four lanes; lane l in bits [22l+21:22l] = {pad ID[9:0],
                                     height[11:0]}; lane 0 has the lowest x
rec_valid      out   1     clk       record valid
rec_ready      in    1     clk       record ready
rec_data       out   64    clk       summary or pad record
rec_summary    out   1     clk       the record is the field summary (first record of a field)
rec_last       out   1     clk       the record is the last record of the field
s_axi_awaddr   in    16    axi_clk   write address (byte address)
s_axi_awvalid  in    1     axi_clk
s_axi_awready  out   1     axi_clk
s_axi_wdata    in    32    axi_clk
s_axi_wstrb    in    4     axi_clk
s_axi_wvalid   in    1     axi_clk
s_axi_wready   out   1     axi_clk
s_axi_bresp    out   2     axi_clk   OKAY (0) or SLVERR (2)
s_axi_bvalid   out   1     axi_clk
s_axi_bready   in    1     axi_clk
s_axi_araddr   in    16    axi_clk   read address (byte address)
s_axi_arvalid  in    1     axi_clk
s_axi_arready  out   1     axi_clk
s_axi_rdata    out   32    axi_clk
s_axi_rresp    out   2     axi_clk   OKAY (0) or SLVERR (2)
s_axi_rvalid   out   1     axi_clk
s_axi_rready   in    1     axi_clk
irq            out   1     axi_clk   level interrupt, ``CTRL.IRQ_EN`` and ``STATUS.DONE``
============== ===== ===== ========= ==========================================================

Both streams use the usual valid/ready rule: a transfer happens in a cycle in which valid and ready are both 1, and a source holds its valid and data until the transfer. ``hgt_ready`` and ``rec_valid`` never depend combinationally on ``hgt_valid`` or ``rec_ready``.

Height stream
-------------

A line is ``NB`` beats, where ``NB = TILES_X * 2^TILE_SHIFT`` and ``TILES_X`` is the build parameter (8). The height at lane ``l`` of beat ``b`` has ``x = 4b + l``, and the first line of a field has ``y = 0``. A full 4,096-height line is 1,024 beats (``TILE_SHIFT`` 7). A height is an unsigned 12-bit number. A pad ID of 0 means bare board.

The block counts beats itself. The beat counter alone decides where a line ends, and ``hgt_eol`` and ``hgt_sof`` are only checked:

====================================================== ==============================================================
Input                                                  Outcome
====================================================== ==============================================================
``hgt_sof`` on the first beat while the block waits     the field starts; the beat is beat 0 of line 0
for a field
A beat without ``hgt_sof`` while the block waits for    the beat is accepted and dropped, and ``STATUS.FORMAT`` is set
a field
``hgt_sof`` on a beat inside a field                    the beat is processed as an ordinary beat, and the field's
                                                        format flag is set
``hgt_eol`` on a beat that is not the last of its line  ignored for the line length, and the format flag is set
(early end of line)
no ``hgt_eol`` on the last beat of a line (late end     the line ends anyway, and the format flag is set
of line)
more lines than the field has (``LINES`` + 1)          the field ends after its last line, line ``LINES``; ``hgt_ready`` stays low
                                                        until readout ends, and the following beats are then treated
                                                        as waiting for a field
====================================================== ==============================================================

``hgt_ready`` is 0 while the core is in reset or initializing, while ``CTRL.ENABLE`` is 0 at a field boundary, while the block drains and reads out a field, while a table access is in progress, and while the segment queue holds more entries than its hold rule allows (block plan, "Flow control"). Inside a field, ``CTRL.ENABLE`` is not looked at: a field that has started always runs to its end.

Record stream
-------------

Each field produces one summary record, then one pad record for each pad ID from 1 to ``PADS.COUNT`` in increasing order. ``rec_summary`` is 1 with the summary record only, and ``rec_last`` is 1 with the record for pad ``PADS.COUNT``, or with the summary record when ``PADS.COUNT`` is 0.

Summary record (``rec_summary`` = 1):

======= ===================== =============================================================================
Bits    Field                 Meaning
======= ===================== =============================================================================
0       bridge                a blob of the field touched two different non-zero pad IDs
1       overflow              a segment found no free label or no free run-line entry
2       saturated             an accumulator word of some pad saturated
3       format                a malformed beat was seen during the field (see "Height stream")
4       line overflow         revision 2: a segment found 512 runs already kept on its line; 0 in revision 1
5       label overflow        revision 2: a segment found no free label and took the overflow label;
                              0 in revision 1
15:6    0
31:16   field number          number of fields started since the last core reset, minus 1, modulo 2^16
55:32   largest blob          area of the largest blob of the field, in heights, saturating at 2^24-1;
                              the overflow label is not counted
63:56   0
======= ===================== =============================================================================

Revision 2 differs from revision 1 only in bits 4 and 5 of the summary record and in the ID register. Bits 4 and 5 tell the two causes of bit 1 apart, and bit 1 is 1 whenever either of them is. Like the other summary flags they start each field at 0 and are cleared by a core reset. ``STATUS`` has no copy of them.

Pad record (``rec_summary`` = 0):

======= ===================== =============================================================================
Bits    Field                 Meaning
======= ===================== =============================================================================
9:0     pad                   pad ID
19:10   partner               bridge partner pad ID, 0 if none
27:20   volume percent        ``min(255, floor(100 * VOL / NV))``, 0 if ``NV`` is 0
35:28   area percent          ``min(255, floor(100 * AREA / NA))``, 0 if ``NA`` is 0
45:36   x offset              signed, in quarter heights: ``sign(MX) * min(511, floor(4 * |MX| / VOL))``,
                              0 if ``VOL`` is 0
55:46   y offset              signed, in quarter lines, the same with ``MY``
56      bridged               partner is not 0
57      saturated             one of the pad's accumulator words is at its saturation value
58      nominal zero          ``NV`` or ``NA`` is 0
63:59   0
======= ===================== =============================================================================

``VOL``, ``AREA``, ``MX`` and ``MY`` are the pad's accumulators and ``NV`` and ``NA`` its nominal volume and area (block plan, "Pad banks"). The offsets are those of the paste's volume-weighted centroid from the pad's nominal center, so a positive x offset is east and a positive y offset is towards later lines.

Registers
---------

The register file is in the ``axi_clk`` domain and is reset by ``axi_rst_n``. Addresses are byte addresses. Only 32-bit aligned accesses are decoded; the two low address bits are ignored.

======== =============== ====== ===============================================================================
Address  Register        Access Fields
======== =============== ====== ===============================================================================
0x0000   ID              RO     0x5350_0001 in revision 1, 0x5350_0002 in revision 2
0x0004   CTRL            RW     [0] ENABLE, [1] IRQ_EN
0x0008   STATUS          mixed  [0] BUSY (RO), [1] INIT (RO), [2] DONE (W1C), [3] BRIDGE (W1C),
                                [4] OVERFLOW (W1C), [5] SATURATED (W1C), [6] FORMAT (W1C), [7] CORE_RESET (W1C)
0x000C   FIELDS          RO     [15:0] fields completed since the last core reset, as the core counts them
0x0010   GEOMETRY        RW     [2:0] TILE_SHIFT, [6:4] BAND_SHIFT, [27:16] LINES (lines per field minus 1)
0x0014   THRESHOLD       RW     [11:0] paste threshold
0x0018   REJECT          RW     [11:0] half-width of the board reference's rejection band
0x001C   INIT_HEIGHT     RW     [11:0] board height used until estimates exist
0x0020   PADS            RW     [9:0] COUNT, the highest pad ID that gets a record
0x0024   TABLE_STAGE     RW     low word staged for the next table write
0x8000   NOMINAL window  RW     pad ``p`` at 0x8000 + 8p: low word at +0, high word at +4
======== =============== ====== ===============================================================================

Unlisted bits read 0 and ignore writes. A write to ``ID``, ``FIELDS`` or a read-only bit is ignored and gets OKAY. Reset values are 0. ``GEOMETRY`` reads back the values written, also outside the ranges that the core takes. ``TILE_SHIFT`` outside 1 to ``log2(1024/TILES_X)`` is taken as the nearest value in that range, and ``BAND_SHIFT`` above 5 as 5. An access to an address that is not listed gets SLVERR, and a read of one returns 0.

STATUS
~~~~~~

====================== ===============================================================================================
Bit                    Meaning
====================== ===============================================================================================
BUSY                   a field is running, draining or being read out, until the accumulators are cleared
INIT                   the core is in reset or clearing its tables
DONE                   the last record of a field was accepted; sets ``irq`` while ``IRQ_EN`` is 1
BRIDGE, OVERFLOW,      copies of the summary flags of every field completed since they were cleared, set with DONE
SATURATED, FORMAT
FORMAT                 is also set by beats dropped while the block waits for a field
CORE_RESET             a core reset happened; it cleared ``CTRL.ENABLE`` and the nominal table
====================== ===============================================================================================

W1C bits are cleared by writing 1 and are unchanged by writing 0. A bit that is set by the hardware in the same cycle as software clears it ends up set. ``STATUS`` and ``FIELDS`` show a core event at most 8 ``clk`` cycles after it. The core counts a field in the cycle after its last record is accepted, and ``FIELDS`` shows the count 4 or 5 ``clk`` cycles after the accept, ``STATUS.DONE`` and ``irq`` 6 or 7 cycles after it.

Nominal table
~~~~~~~~~~~~~

Each pad ID from 0 to 1,023 has one 64-bit nominal entry. The even pad IDs are kept in the even bank and the odd ones in the odd bank, but the window hides this.

======= ================ ===================================================================
Bits    Field            Meaning
======= ================ ===================================================================
11:0    CX               x of the pad's nominal center, in heights
23:12   CY               y of the pad's nominal center, in lines
39:24   NA               nominal area, in heights
63:40   NV               nominal volume, in the units of the paste height (sum of heights)
======= ================ ===================================================================

A write to the low word (offset 0) only writes ``TABLE_STAGE``. A write to the high word (offset 4) writes the whole entry, ``{WDATA, TABLE_STAGE}``, into the table. A read of either word reads the entry from the table and returns that word. A table write needs ``WSTRB`` = 0xF, and gets SLVERR with no effect otherwise.

A table access (a high-word write or any read of the window) is carried out by the core. It gets SLVERR and has no effect when the core is in reset or initializing, or when a field is running, draining or being read out. A table access holds ``hgt_ready`` low while it is in progress, so a field can't start during one. The nominal entries are read by the core during a field, so the table must not change during one, and the rule above makes sure of that.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. A write needs both its address and its data, which may come in either order or together. When a write and a read are ready in the same cycle, the write is carried out first, so a read of the same register returns the written value. A response waits for its ready and the next request is not accepted before. Register writes honour ``WSTRB`` byte by byte. A register write takes effect, and ``irq`` follows it, at the rising edge of ``axi_clk`` at which its write response becomes valid. The ready signals are 0 while ``axi_rst_n`` is asserted and are first 1 after the third rising edge of ``axi_clk`` after its release.

Resets
------

The two resets are independent. Each is synchronized to its own clock with asynchronous assertion and a two-stage release, and each is also synchronized into the other domain. In test mode the synchronizers pass the reset pins straight through. A core reset that ends no later than an AXI reset, or less than 2 ``clk`` cycles after it, leaves ``STATUS.CORE_RESET`` at 0.

A core reset alone (``rst_n``):

- aborts any field in progress, clears the pipeline, and drops ``hgt_ready`` and ``rec_valid`` at once; a record that was being offered is lost;
- then clears every pad accumulator and the nominal table, in at most 520 ``clk`` cycles after ``rst_n`` is released; ``STATUS.INIT`` is 1 until the clearing ends;
- sets ``STATUS.CORE_RESET`` and clears ``CTRL.ENABLE``; every other register keeps its value, so software must reload the nominal table and set ``ENABLE`` again before the next field. ``CTRL.ENABLE`` is held at 0 from the third rising edge of ``axi_clk`` after ``rst_n`` is asserted until the fourth after it is released, so a write of it in that time is lost, and one after it, during the initialization, is kept;
- may lose the ``DONE`` and the flags of a field whose last record was accepted within 3 ``clk`` cycles before ``rst_n`` is asserted;
- makes a table access that is still waiting for the core complete with SLVERR and no effect, and so does one issued while the core is in reset or initializing. An access whose core side has already finished, with its response taken into the AXI domain, completes normally with OKAY, and a read returns the entry as the table held it before the reset. The table is cleared afterwards either way.

With the block idle, a table access's response is raised 28 ``clk`` cycles after the ``axi_clk`` edge of its handshake (for a write, the later of the address and data handshakes). Its core side is finished at the 22nd ``clk`` edge after the handshake: a core reset asserted before that edge gives SLVERR, and one asserted after it gives OKAY, with the correct data for a read. A response raised at or after the fourth rising edge of ``axi_clk`` after the reset is always SLVERR.

An AXI reset alone (``axi_rst_n``):

- resets every register, so ``CTRL.ENABLE`` is 0 and the W1C bits of ``STATUS`` are clear, while ``BUSY``, ``INIT`` and ``FIELDS`` go on showing the core's state; the AXI ready signals are 0 during the reset;
- lets a field in progress run to its end, including its readout, because the core works from its own copy of the configuration. ``STATUS.DONE`` is not reported for a field if the core sees the AXI reset at any time from the field's first beat to its last record, which includes a field whose first beat is accepted while the reset is asserted;
- leaves the block waiting with ``hgt_ready`` at 0 after that field, until software sets ``CTRL.ENABLE`` again;
- ends a table access in flight; a table write in flight may or may not have taken effect, and the nominal table is otherwise unchanged.

Configuration copy
------------------

The core copies ``GEOMETRY``, ``THRESHOLD``, ``REJECT``, ``INIT_HEIGHT`` and ``PADS`` into its own registers before it raises ``hgt_ready`` for a field. It takes the copy while ``hgt_ready`` is 0, and raises ``hgt_ready`` only if ``CTRL.ENABLE`` has been 1 and the AXI domain out of reset throughout the three cycles after the copy, as seen through the synchronizers. The copy is taken again after every readout and after every table access. A register written while the block waits for a field with ``hgt_ready`` at 1, or in the 3 ``clk`` cycles between the copy and the rise of ``hgt_ready``, therefore takes effect from the field after the next one, unless a table access comes between. One written during a field takes effect from the next field, since the copy after that field's readout takes it. Software that wants a change to apply to the next field clears ``ENABLE``, writes the registers and sets ``ENABLE`` again.

Requests that meet
------------------

===================================================== ============================================================================
Case                                                  Outcome
===================================================== ============================================================================
AXI register write while a field runs                 allowed; configuration changes apply from a later field (see above)
AXI table access while a field runs, drains or is     SLVERR, no effect
read out
AXI table access in flight when a core reset comes    SLVERR and no effect while the core side has not finished, OKAY
                                                      (with the entry's data for a read) once it has (see "Resets")
AXI write and read to one register in one cycle       the write first, the read returns the new value
software clears a STATUS bit as the hardware sets it  the bit is set
start of field and a table access at the same time    the first to reach the core wins: the request reaches the core 7 ``clk``
                                                      cycles after its handshake, a start-of-field beat accepted by then starts
                                                      the field and the access gets SLVERR; otherwise the access is carried out
                                                      with ``hgt_ready`` at 0 until it ends
a segment and a partner update for one pad            both take effect; the order is free, because a segment never changes the
                                                      partner field and a partner update never changes the sums
two partner updates for one pad                       the first one generated is kept (block plan, "Bridges")
two segments of one pad in consecutive cycles         both are added (forwarding in the bank, block plan "Pad banks")
===================================================== ============================================================================

Malformed data
--------------

============================================== ==========================================================================
Case                                           Outcome
============================================== ==========================================================================
``NV`` or ``NA`` of a pad is 0                 the percent is 0 and the record's nominal-zero bit is set
an add passes an accumulator word's limit      the word saturates; the record's saturated bit (57) and the summary's
                                               saturated bit (2) are set
an add brings a word exactly to its limit      only the record's saturated bit is set
a moment term is clamped to 32 bits            the clamp alone does not set the summary's bit; the add that follows sets
                                               the bits as above
paste of a pad larger than the largest pad     sums stay exact until a word saturates (block plan, "Pad banks")
more than 511 blobs open across two lines      the overflow label; the summary's overflow bit is set, pad sums stay exact
more than 512 segments on one line             runs past the 512th are not kept for the next line; the overflow bit is
                                               set, pad sums stay exact
============================================== ==========================================================================
