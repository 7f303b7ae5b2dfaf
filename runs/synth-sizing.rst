Synthesis sizing
================

The full RTL was synthesized at the slow corner with ``TILES_X`` at 8, 16 and 32, from commit 5ccaf2b (the parameter changed in a copy of the top only).

========== ======== ========== ================ =====================
TILES_X    Cells    Registers  Area (um2)       Worst slack (ns)
========== ======== ========== ================ =====================
8          50,868   11,505     3,125,284        -1.677
16         51,867   11,989     3,154,587        -1.790
32         53,731   12,929     3,210,463        -3.874
========== ======== ========== ================ =====================

The slack is the synthesizer's figure by ideal clocks and fan-out wire loads, before any repair. Its estimate of the layout met the clock at every size, and placement confirmed that at 8 tiles (run ``placement-8tiles``).

Every size lies far above the planned 31,000 cells. The separate synthesis of each unit shows where the difference sits: the labeler (11,500 cells, with 1,024 flip-flops of label vectors), the two pad banks (7,500 each, with four partial-product multipliers and three forwarding copies each), the segment queue (4,100, with 22 entries of 79 bits to absorb five segments a beat) and the record stream (5,600, with twelve sequential dividers). The board reference adds about 130 cells a tile, so the tile count moves the total by only 3%.

``TILES_X`` was set to 8, the value nearest the planned size. No logic was added or removed to approach it. The cell limit of the sign-off configuration (62,000 planned, 1.5 times that allowed in the synthesized netlist) is met.

Not run: synthesis with other settings of the synthesizer.
