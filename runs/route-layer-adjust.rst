Global route capacity
=====================

The first global route used the layer adjustments that served other IHP blocks (0.65 on Metal2, 0.5 on Metal3 and 0.15 above). It left 2,203 gcell edges over their adjusted capacity, by 3,055 tracks. The congestion report put most of them in the corridor at the first macro row and at the mouth of channel A, and in the 20 um gaps between neighbouring macros of a row. These are vertical edges: every wire between the stream band and the channels crosses the macro rows there on Metal2, Metal4 or TopMetal1, since the SRAMs block the lower layers and Metal5 runs east to west.

Global routes of the repaired clock-tree database (commit a9507f4, stage scripts uncommitted) were compared with only the adjustments changed. Each took about 10 s.

============ ============ ================ ================ ============ ==============
Metal2       Metal3       Metal4 to TM1    Edges over       Tracks over  Setup, slow
============ ============ ================ ================ ============ ==============
0.65         0.5          0.15             2,203            3,055        +0.121 ns
0.3          0.3          0.3              1,823            2,082        +0.094 ns
0.5          0.3          0.15             1,471            1,895        +0.365 ns
0.45         0.2          0.1              378              427          +0.334 ns
0.4          0.2          0.05             210              228          +0.127 ns
0.35         0.15         0.05             141              154          +0.122 ns
0.25         0.1          0.0              13               14           +0.672 ns
0.15         0.05         0.0              5                5            +0.538 ns
============ ============ ================ ================ ============ ==============

The flow keeps 0.25 on Metal2, 0.1 on Metal3 and none above. The router reports the edges left over as over their adjusted capacity only, each with free tracks, so no edge lacks real tracks. Detailed routing then took about 60 s on eight threads and ended with no violation, so the smaller share for pin access on Metal2 did not slow it. Setup slack moved by up to 0.5 ns between runs with nearly equal congestion, so it was not read as an effect of the setting.

Not tried: a wider corridor or wider gaps between macros, which belong to the floorplan.
