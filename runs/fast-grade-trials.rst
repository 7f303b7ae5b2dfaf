Fast grade trials: the RTL at 8.0 ns through clock tree and global routing
==========================================================================

Each trial ran ``make build/trialN/10_route_global.odb BUILD_DIR=build/trialN THREADS=8`` from synthesis on the tree named below, with ``clk`` at 8.0 ns and ``axi_clk`` at 16.0 ns, scan flip-flops, clock gates, the 5% OCV and 0.26 ns of setup uncertainty in. The class tables come from the global-route stage, after its repair, with the global routes' parasitics (``reports/10_route_global_classes.txt``, written by ``flow/path_classes.tcl``): the worst 500 setup endpoints at slow in the functional mode, each classed by its worst path as an SRAM read, a divider, a port, the labeler or other, and counted under +0.10 ns, the grade's margin. The stage's own slack line is the worst over every endpoint.

Trial 0: revision 2 as it stood at 115 MHz
------------------------------------------

Tree: commit cbbe209, revision 2's RTL with the constraints at 8.0 ns and nothing else changed. 53,397 synthesized cells, 11,540 registers. Setup after the global-route repair -0.226 ns at slow, hold +0.100 ns at fast.

======== ======== ============ =================
class    paths    worst (ns)   under +0.10 ns
======== ======== ============ =================
sram     354      -0.121       74
divider  42       +0.120       0
port     5        +0.006       2
labeler  30       +0.194       0
other    69       -0.226       15
======== ======== ============ =================

The SRAM reads take most of the list. After the clock tree (``9_repair``) the worst was ``u_labeler.u_run_b.rd_data[32]`` at -0.421 ns, the run-line buffer's read path of release 1.3.1. The two port endpoints are ``rec_ready`` into ``field_number[15]`` and ``[14]`` (+0.006 and +0.085 ns). The 15 others are the board reference's line sum from the reject bound (``cfg_reject[8]`` to ``u_board_ref.line_sum``, -0.226 ns worst) and one bit of the tile reference (``cfg_band_shift[0]`` to ``ref_hc[50]``).

Trial 1: read registers at their pins, ``rec_ready`` in one register stage
--------------------------------------------------------------------------

Tree: trial 0 with these changes, uncommitted (the tree of commit 487157b without the reject bound's register).

- The read register of every wrapper (``sram_1p_512x64``, ``sram_2p_512x32``, ``sram_2p_512x16``) loads on its gated clock alone. Its gate's enable is the registered read strobe, which was also the condition inside the gated process, so synthesis had built an enable flip-flop whose hold select stood in the data path beside the test-mode select. Only the test-mode select (one ``mux2`` a bit) is left between the macro's output and the register. No flip-flop is added.
- The flow finds each read register and its select from the netlist, forward from every DOUT pin (``flow/read_registers.tcl``), and places the selects in the row nearest the pins outside the macro's halo and the registers in the next two rows, each as near the x of its pin as free sites allow. They are held FIRM through global placement and released before legalization. 1,115 cells were placed so; the farthest register was 32.5 um from its pin.
- ``rec_ready`` loads one register stage. The record stream's output and skid registers' clock gates take enables without it (any record that could move), and the output register's hold select alone takes it, which makes the same loads as before; the skid register takes every forwarded record, and is read only once its valid is set. At the top, the take of the last record is registered, so the field number, the report registers and the state follow a cycle after it. One flip-flop is added (``last_record``).

52,287 synthesized cells, 11,541 registers. Setup after the global-route repair +0.045 ns at slow, hold +0.110 ns at fast.

======== ======== ============ =================
class    paths    worst (ns)   under +0.10 ns
======== ======== ============ =================
sram     183      +0.331       0
divider  37       +0.204       0
port     33       +0.305       0
labeler  69       +0.165       0
other    178      +0.045       6
======== ======== ============ =================

Every macro type's read path now passes +0.10 ns through the clock tree and global routing, the first condition of the plan. After the clock tree the worst read paths were +0.464 ns (512x64), +0.252 ns (512x32) and +0.725 ns (512x16). The six endpoints under the margin are all the board reference's line sum from the reject bound (``cfg_reject[0]`` to ``line_sum[14]``, +0.045 ns worst): the acceptance test compares each corrected height with the bound and with its negation, and the negation of the configuration register stood in the path before the comparison and the two additions.

Trial 2: the reject bound's negative registered
-----------------------------------------------

Tree: commit 487157b, trial 1 with the reject bound's negative (``cfg_reject_low``, 13 flip-flops) copied with the configuration at the top, so that the board reference's acceptance test compares each corrected height with two registers and no negation stands in the path. 14 flip-flops added so far.

Setup after the global-route repair +0.004 ns at slow, hold +0.103 ns at fast.

======== ======== ============ =================
class    paths    worst (ns)   under +0.10 ns
======== ======== ============ =================
sram     293      +0.210       0
divider  51       +0.296       0
port     7        +0.370       0
labeler  57       +0.186       0
other    92       +0.004       5
======== ======== ============ =================

The worst read paths were +0.210 ns (512x64, ``u_labeler.u_run_b.rd_data[17]``), +0.230 ns (512x32) and +0.428 ns (512x16). The line sum from the reject bound now stands at +0.167 ns. The five endpoints under the margin are the tile reference's corrected heights (``cfg_band_shift[1]`` and ``cfg_tile_shift[0]`` to ``u_board_ref.ref_hc[46..51]``, +0.004 ns worst): the reference shift is the sum of the tile and band shifts plus two, and that 4-bit adder stood before the shifter's select, ahead of the lanes' interpolation and the subtraction.

Trial 3: the reference shifts registered, vias at the LEF's resistance
----------------------------------------------------------------------

Tree: trial 2 with two changes, uncommitted.

- The board reference's two shifts, the tile and band shifts' sum plus two (``cfg_ref_shift``) and plus one (``cfg_init_shift``), are copied with the configuration at the top, 8 flip-flops, so that the shifters' selects come from registers. 22 flip-flops added so far.
- The layout flow gives every via the technology LEF's resistance (Via1 to Via4 20 ohms, TopVia1 4 ohms), which sign-off's extraction takes too, where the platform's RC script gives a tenth of it. Until trial 2, every database from global placement on carried the platform's values, written into the technology by the first session that set them, while a session that read the DEF got the LEF's; that is the difference between the flow's timing of the database and of its DEF that the release 1.4 record found. With the LEF's values the flow's timing of a path reads about as much worse as the vias on it add.

Setup after the global-route repair -0.032 ns at slow, hold +0.101 ns at fast.

======== ======== ============ =================
class    paths    worst (ns)   under +0.10 ns
======== ======== ============ =================
sram     197      +0.247       0
divider  26       +0.193       0
port     0        -            0
labeler  48       +0.227       0
other    229      -0.032       7
======== ======== ============ =================

The worst read paths were +0.386 ns (512x64), +0.247 ns (512x32) and +0.730 ns (512x16), and the tile reference's corrected heights left the list of those under the margin. The seven endpoints under it are the line sum again, now from the upper reject bound (``cfg_reject[1]`` to ``line_sum[20]``, -0.032 ns): the path holds about 6.7 ns of 40 cells from the comparison through the sum of the accepted heights, which the RTL wrote as a chain of three additions, to the line sum's adder, and it launches from a leaf 0.41 ns later than the one that captures it.

Trial 4: the accepted heights as a balanced tree
------------------------------------------------

Tree: trial 3 with the sum of the four accepted heights written as two pairs and their sum, with no flip-flop added. The acceptance test and the line sum's adder are then three additions apart, as before, but no longer in a chain of four. 22 flip-flops added in all.

Setup after the global-route repair +0.163 ns at slow, hold +0.101 ns at fast after its repair, no endpoint under +0.10 ns.

======== ======== ============ =================
class    paths    worst (ns)   under +0.10 ns
======== ======== ============ =================
sram     126      +0.452       0
divider  91       +0.275       0
port     0        -            0
labeler  105      +0.232       0
other    178      +0.163       0
======== ======== ============ =================

The worst read paths were +0.475 ns (512x64), +0.452 ns (512x32) and +0.811 ns (512x16). The worst endpoint is the tile reference (``cfg_init_shift[0]`` to ``ref_hc[50]``, +0.163 ns), then a pad bank's moment product (+0.222 ns) and the line sum from a corrected height (+0.230 ns). This trial meets the freeze condition of the plan: +0.10 ns of setup at slow through clock tree and global routing, with hold repaired at every scene.
