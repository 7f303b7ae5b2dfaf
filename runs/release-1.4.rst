Release 1.4
===========

Release 1.4 is commit 1e3d7eb. It adds revision 2 of the block (summary bits 4 and 5 for the two causes of the overflow bit, ID 0x5350_0002) as a metal-only ECO on the layout of release 1.3.1, which stays the base and is rebuilt unchanged.

In a clean clone at commit 1e3d7eb, with the build folder empty, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the base from synthesis to GDS, signed it off with the release bars and ran its own checks, then copied the repository with ``eco/overflow_causes.patch`` applied, synthesized the patched RTL, ran the ECO on the base's final database, signed the revision off from the copy's root with the release bars and ran the own checks on the revision's layout. It ended with exit 0 (from 01:15 to 03:00, while other runs shared the machine). ``make eco-views`` and ``make eco-reports`` followed on the same build. The figures below are from these runs, named ``release-1.4`` in ``runs/runs.csv``.

The kit's extra DRC rules were run on the revision's GDS of run ``eco-overflow-causes-2`` (``make eco-extra-rules`` run by hand, 1 h 54 min), because they take almost two hours on one core. That GDS and the release's have the same sha256, ``37168273aedd1e4e1717a54685146cf6bb18fceade150471d913a8e49b6a8b18``, so the result holds for the release's file::

    PASS  drc          3 of 3 items passed, 6844 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The base
--------

The rebuilt base has release 1.3.1's checksums, as it had in run ``base-28a8ea1``:

======================= ============================================================================
File                    sha256, release 1.3.1 and release 1.4
======================= ============================================================================
``final.def``           ``cdd44690ecaa226503d1432e329fef996ca362cd3a85de24a790093cbf91e553``
``final.gds``           ``d8b47b1bfb4ab3d75b4ae9cec3d7dc720d435d7571cb9c61ceffe06c2003ab3c``
``final.v``             ``5fbccb5cbd46bb7923311276ee5b24da4c3bbbd57f39837c036d944e535658f0``
``synth/skate_spa.v``   ``15275600c1471111eba720e30a942f0f18e1c771f50e2acb89f2a48385924add``
======================= ============================================================================

Its sign-off ended ``SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the lock (3 of 3 items) and the record, and its own checks passed with the figures of release 1.3.1 (capture hold +0.156 ns, scan shift 11,710 flip-flops, four-state bench 12 of 12, Metal1 0.310 mA/um at 1.25 times).

Revision 2
----------

The ECO used 16 spare logic cells and 2 spare flip-flops and changed the pins of 44 nets (the block plan, section "Revision 2: overflow causes", gives the mapping). Its script printed::

    signal finish_n     net net18795     loads 6 layers Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    signal keep         net _016460_     loads 3 layers Metal1,Metal2,Metal3,Via1,Via2
    signal label_found  net net16370     loads 3 layers Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    signal field_start  net net13994     loads 8 layers Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
    corridor Metal2: 8 of 417 tracks free across row 1
    corridor Metal4: 3 of 417 tracks free across row 1
    flags: spare_g28, 618480 1649970
    44 nets changed, 18 spares used

The spares used, by role: ``spare_g28_flop_0`` (line flag), ``spare_g28_flop_1`` (label flag), ``spare_g28_gate_enable`` and ``spare_g28_inv_0`` (the flags' reset), ``spare_g03_nor2_0`` and ``spare_g03_nor2_1`` (set terms), ``spare_g82_nor2_0``, ``spare_g82_nor2_1``, ``spare_g28_nor2_0`` and ``spare_g28_nor2_1`` (hold and next state), ``spare_g28_buf4_0`` and ``spare_g82_buf4_0`` (the flags across the stream band), ``spare_g02_ao21_0``, ``spare_g02_nand2_0`` and ``spare_g02_mux2_0`` (``rec_data[4]`` and ``[5]``), ``spare_g09_nand2_0``, ``spare_g70_mux2_0`` and ``spare_g40_ao21_0`` (the ID). The changed nets are the 15 new ``eco_*`` nets, the tapped nets ``net18795``, ``_016460_``, ``net16370``, ``net13994``, ``readout_start``, ``_004520_`` and ``_004511_``, the old data inputs ``_026693_``, ``_026697_``, ``_004533_`` and ``_004543_``, the flags' scan outputs, group 28's gate enable, and 15 tie nets that lost or changed pins.

The mask comparison of the revision's GDS with the base's::

    differing layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
    placed cells: same
    verdict: PASS, 7 layers differ, all allowed

The revision's sign-off with the release bars, from the copy's root::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  bench        16 of 16 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  frozen       11 of 11 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  rtl          7 of 7 items passed, 1596 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skate_spa_overflow_causes: 30 passed; not applicable: lock, rebuilt, levels, faults

=============================================== =================== ===================
Figure                                          Base (release 1.4)  Revision 2
=============================================== =================== ===================
cells added, removed, resized, moved (frozen)   -                   0, 0, 0, 0
nets rerouted (frozen)                          -                   44
setup, func, slow                               +0.457039 ns        +0.457039 ns
hold, func and shift, fast                      +0.051675 ns        +0.051675 ns
power over the workload's lines                 39.756 mW           39.823 mW
clock power over the lines                      8.492 mW            8.523 mW
clock latency and skew at slow (sign-off)       2.280 and 0.307 ns  2.280 and 0.307 ns
static IR drop                                  0.439%, 4.75 mV     0.440%, 4.75 mV
drawn and control mutants caught                100%, 90%           100%, 90%
lines and branches covered                      100%, 97.72%        100%, 97.74%
capture hold at fast (``make capture-hold``)    +0.156 ns           +0.153 ns
Metal1 at 1.25 times, VSS and VDD               0.310, 0.242 mA/um  0.311, 0.243 mA/um
=============================================== =================== ===================

The new paths' worst slacks, from the ECO's timing on the extracted revision (``eco_paths.txt``): setup +2.403 ns at slow (``u_labeler.in_head`` to the line flag), hold +0.314 ns at fast (the line flag to itself), and on the flags' reset recovery +5.107 ns and removal +1.066 ns.

The own checks on the revision's layout and patched bench all passed: scan shift through 16 chains and 11,710 flip-flops, four-state reset on the patched RTL and the ECO netlist, clock tree, clock trunk, capture hold, supply current density, four-state bench 12 of 12, and the spare check, which listed the 18 used spares and checked the other 1,316 as built. The clock tree check reads the flow's extraction of the revision, which was read from its DEF: insertion 2.503 ns and registers' skew 0.293 ns, against 2.414 and 0.275 ns on the base's database. Sign-off, which extracts both from their DEFs, gives the same clock latency and skew for both.

Views and reports
-----------------

``make eco-views`` wrote the revision's GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for each mode and the pin table from the revision's sign-off, and its check passed::

    func    setup at slow_1p08V_125C  worst    0.457 ns, ports    0.722 ns, sign-off 0.457, source constraints 0.452 (tolerance 0.174)
    func    hold  at fast_1p32V_m40C  worst    0.052 ns, ports    0.059 ns, sign-off 0.052, source constraints 0.052 (tolerance 0.174)
    shift   hold  at fast_1p32V_m40C  worst    0.045 ns, ports    0.045 ns, sign-off 0.052, source constraints 0.052 (tolerance 0.800)

``make eco-reports`` ran the workload on the ECO netlist with the patched bench and gave the timing, drop, current density and power reports, with the area report left out::

    group           lines mW  readout mW
    clock              8.343       6.479
    sequential        17.221       9.047
    combinational      5.083       1.247
    macro              8.627       1.489
    total             39.274      18.262

    VDD     4.25 mV 0.39%    5.32 mV 0.49%  (at the lines' power, and at 1.25 times)
    VSS     4.64 mV 0.43%    5.80 mV 0.54%

The readout draws 18.262 mW against the bound of 18.5 mW (release 1.3.1: 18.204 mW). The power by unit closes within 0.0002 mW of report_power over the lines and 0.0001 mW over the readout, and gives the spares 0.204 and 0.203 mW, against 0.144 and 0.146 mW in release 1.3.1: the spare flip-flops behind group 28's open gate are clocked in every cycle, and the used spares switch.

Not run here
------------

The kit's extra DRC rules were not run again on the release build (see above). ``make hold-cells``, ``make tree-timing`` and ``make area`` were not run for the revision: its cells, their places and the clock tree are the base's, which the frozen check confirms, and their figures are release 1.3.1's.
