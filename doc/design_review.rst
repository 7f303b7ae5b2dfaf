Design review
=============

The plan was reviewed before design work on the requirements and the plan alone. Each finding below was worked through with a concrete case, and the fix is part of the specification (block plan and interface document). The last column names the bench run (``+test=NAME`` in ``design.json``) or the flow run that covers the finding.

First review
------------

===== ========================================== ========= ====================================================== ==========================
Id    Failing case                               Severity  Fix                                                    Covered by
===== ========================================== ========= ====================================================== ==========================
R1    Paste over pad 5, bare board and pad 6 on  serious   The encoder marks a segment that starts right after    ``bridges``
      one line gives three segments, and the               the previous one (``cont``), and the labeler puts the
      middle one overlaps nothing above, so the            previous segment's blob first in its join list.
      bridge between 5 and 6 was missed.
R2    A smear along pads 5, 6 and 7 wrote         serious   Every newly met non-zero pad gets the blob's first     ``bridges``
      partners for 5 and 6 only.                           pad as partner, and the first partner written is kept.
R3    A partner update and a segment of the same  serious   Partner updates queue per bank and use the bank's      ``bridges``,
      pad in flight lost one of two writes.                read-modify-write pipeline in cycles with no segment,  ``backpressure``
                                                           with the same forwarding.
R4    A pad centered at x 3,929 with 2,400        serious   Moments are taken about the pad's nominal center,      ``malformed``
      heights of mean paste 500 overflowed a               read from the nominal table per segment. The largest
      32-bit moment about the origin.                      pad is stated and saturation is flagged.
R5    Toggle handshakes between the two reset     serious   Level request and acknowledge, cleared at both ends    ``core_reset``,
      domains replayed a write or completed a              by either reset; reset-driven crossing signals pass a  ``axi_reset``
      read falsely after one reset alone.                  two-flop synchronizer.
R6    A field after an AXI reset alone ran on     serious   ``CTRL.ENABLE`` resets to 0 and ``hgt_ready`` stays    ``axi_reset``
      reset configuration.                                 low until it is set.
R7    Running out of labels stalled the labeler   serious   No stall on exhausted labels or run-line entries: the  ``overflow``
      and deadlocked the input.                            overflow label, a sticky flag, exact pad sums.
R8    512 dots in the first 256 beats of a line   serious   The plan states the condition under which both         ``workload``
      broke either the line budget or the                  figures hold, and denser input stalls and stays
      summary bound.                                       exact. The workload ends with the densest stretch
                                                           that the condition allows.
R9    "Test pins change only under reset" made    serious   Only ``test_mode`` changes under reset; ``scan_en``    scan shift simulation
      capture impossible.                                  toggles with both resets deasserted.
R10   Two 512x64 macros did not fit beside a      serious   A 200 um corridor, each 512x64 macro beside a 512x32   floorplan stage and
      450 um corridor in a 1,395 um half-row.              or the 512x16 one in a 1,520 um half-row.              floorplan check
R11   Combinational DIN broke the test rule on    serious   DIN is registered in the wrapper and forwarding covers ``backpressure``
      SRAM inputs; registering it without wider            the last three writes.
      forwarding lost sums.
R12   A locked goal named a figure that no run    minor     The workload prints ``FIGURE line_segments``.          ``workload``
      printed.
===== ========================================== ========= ====================================================== ==========================

Second review
-------------

===== ========================================== ========= ====================================================== ==========================
Id    Failing case                               Severity  Fix                                                    Covered by
===== ========================================== ========= ====================================================== ==========================
S1    An arch: a blob's leg ends on one line      serious   A label is freed only at an end of line, and only      ``bridges``
      while the other continues. Freeing the               when no run kept on that line and no union made on it
      label at the passed run let a new blob on            uses it (block plan, "Label recycling").
      another pad reuse it, giving a false
      bridge two lines later.
S2    Labeler work left out unions and parent     serious   Union by rank bounds parent chains at 8 steps; unions  ``workload``,
      lookups; a chain of 100 unions needed                and parent steps count as labeler work, which controls ``bridges``
      about 300 cycles of dependent reads.                 ``hgt_ready``; the plan states the condition for both
                                                           cycle limits in terms of that work.
S3    After a core reset alone the next field     serious   A core reset clears ``CTRL.ENABLE`` and sets           ``core_reset``
      ran on cleared nominal tables without                ``STATUS.CORE_RESET``; software reloads the table and
      notice.                                              enables again.
S4    Pad changes in every lane of a line's last  serious   The encoder and queue take five segments on a line's   ``malformed``
      beat close five segments, but the encoder            last beat.
      was planned for four.
S5    An AXI reset just before a start of field   serious   The configuration is copied while ``hgt_ready`` is 0,  ``axi_reset``
      let a field start on a mix of reset and              and ``hgt_ready`` rises only after ``ENABLE`` has been
      old configuration.                                   seen 1 for three cycles after the copy.
S6    The SRAM test bypass paths are active only  serious   A hold check in the capture mode (``test_mode`` 1,     capture hold check
      in capture, which neither timed mode                 ``scan_en`` 0) at slow and fast is one of the
      checks, so hold fixing never saw them.               project's own scripts, and that mode joins hold
                                                           repair.
===== ========================================== ========= ====================================================== ==========================
