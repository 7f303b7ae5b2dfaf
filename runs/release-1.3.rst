Release 1.3
===========

Release 1.3 is commit 5207add. In a clean clone at that commit, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS (20 minutes) and gave SIGNOFF PASS with 30 checks, the lock and the record included, and every own check of the layout passed. The record that the commit holds comes from run ``signoff-1.3b`` (``--record``, commit 3101e83, whose layout was built at 8c549ff with the ECO stage rebuilt at 3101e83); the record check passed, so the release layout's recorded figures equal that run's, and every own check's figure below is the same in both runs.

The release sign-off ended::

    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout (run ``signoff-1.3b``)::

    scan shift passed: 16 chains, 11710 flops, 1585 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clk: 11426 sinks (26 on macros), insertion 2.414 ns, earliest 1.968 ns, skew 0.446 ns
    clk: levels 9 to 13, 3326 buffers (sg13g2_buf_2 2694, sg13g2_buf_4 69, sg13g2_buf_8 507, sg13g2_buf_16 56), 198 clock gates
    clk: registers 2.139 to 2.414 ns, mean 2.258, skew 0.275 ns
    clk: macro clock pins' mean 2.000 ns, 0.258 ns before the registers' mean
    worst capture hold slack at fast: 0.156 ns in u_bank_odd.u_nominal
    Metal1 worst 0.2422 mA/um against 0.600 (0.3102 at 1.25 times 48.48 mW)

Correction, from the release 1.3.1 record: both Metal1 figures above are at 1.25 times the lines' power, 0.2422 on VDD and 0.3102 on VSS; at 1.25 times 48.48 mW the same layout gives 0.3783 mA/um on VSS (``runs/release-1.3.1.rst``, "Current density and drop").
    four-state bench: 11 of 11 cases pass
    largest distance 183.32 um, spare cells passed

``make views`` on the release layout passed (func setup and hold as sign-off, +0.457 and +0.052 ns; shift and capture hold +0.044 ns on the views against 0.052 at sign-off, within the check's tolerance of 0.800 ns for those modes)::

    views: all pass

``make reports`` on the release layout wrote the power of both windows and the timing of the views, then stopped in the power by unit (``scripts/unit_power.tcl``): the timer gave a NULL net for one pin of ``report_lost$_DFFE_PN0P_``, where the script expected a net or nothing. The script now skips such a pin; the reports were not run again with that change, so the power by unit and ``make area`` on the release layout are not given here. The windows' power from the same run::

    readout   Total  1.3162e-02 4.9417e-03 1.0095e-04 1.8204e-02   (18.20 mW, target at most 18.5)
    lines     Total  2.9351e-02 9.7594e-03 1.0198e-04 3.9213e-02   (39.21 mW in the reports' netlist run)

``make hold-cells`` and ``make tree-timing`` ran on the release layout and ended without error; their figures were not read into this record.

What changed
------------

- Spare cell groups (``flow/5_spares.tcl``): 86 groups, placed fixed after global placement so that every point of every row lies within 190 um of a group, their 172 flip-flops on the scan chains behind 22 clock gates that serve up to four groups each. A gate's enable is the inverted core reset, since a gate tied low left 134 chain inputs unconstrained in the early run of layout a1. The plan's "Spare cells" section gives the mix and how a fix is mapped.
- Planned high-fanout trees for ``scan_en``, ``test_mode`` and both resets, and ties shared at eight pins within 200 um (``flow/6_fanout_trees.tcl``, the plan's "High-fanout nets and ties").
- The flow times the slow corner with 1.12 times the wire capacitance and the fast corner with 0.88, in its estimates and in the ECO's extraction, as sign-off does. On layout a1 the flow read 0.551 ns of setup where sign-off read 0.223; on layout c1, 0.542 against 0.426.
- Timing-driven placement keeps only its late repair pass (layouts a1, b1, b2, c1, c2 in ``runs/runs.csv``).
- The ECO pads only hold ends under its guard, makes the drivers on the path to late clock leaves larger before it trims early leaves (764 trim buffers on layout c1, 22 here) and sizes the trees' buffers.

Before and after
----------------

============================================ ============================== ==============================
Item                                         release 1.2 (e53f91f)          release 1.3 (5207add)
============================================ ============================== ==============================
power over the lines, sign-off               39.75 mW                       39.76 mW, of which spares 0.03
setup at slow, hold at fast                  +0.523, +0.070 ns              +0.457, +0.052 ns
capture-mode hold at fast                    +0.166 ns                      +0.156 ns
registers' skew, SRAM lead                   0.261, 0.198 ns                0.275, 0.258 ns
all-sink skew, insertion                     0.465, 2.259 ns                0.446, 2.414 ns
movable cells, area                          69,993, 1,271,071 um2          66,354, 1,252,981 um2
high-fanout trees                            3,862 buffers                  3,427 buffers
other placement and repair buffering         6,304                          6,386
ties (design's own), pins per tie            3,903, 1.3                     688, 7.3
hold cells by name                           2,952                          2,057
early-leaf trim buffers                      130                            22
spare groups, largest distance               none                           86, 183.3 um
core chains                                  749 flip-flops                 760 flip-flops
Metal1 at 1.25 times 48.48 mW                0.373 mA/um                    0.378 mA/um (corrected)
============================================ ============================== ==============================

The cell counts come from ``make area`` on the ``signoff-1.3a`` layout, whose ECO stage differs from the release's by one hold buffer and a few resized cells.

Missed and open
---------------

- Other placement and repair buffering is 6,386 against at most 4,700. Attempts: placement's buffering off (a1: 5,575 with 1,259 from the ECO, but sign-off setup 0.223 ns and 40.87 mW), off with the corner capacitance (c2: 6,063, of which 1,963 fanout and 1,039 slew buffers), and only the late pass (the release). What limits it: timing-driven placement drops synthesis's buffer trees (1,611 buffers and 1,449 inverters in release 1.2), and repair rebuilds them.
- Movable cells 66,354 against 64,000 and area 1,252,981 against 1,225,000 um2, for the same cause and the clock tree.
- Spare groups take three ties each against two: a group has 23 constant pins and a tie serves eight.
- The bench case ``bridge_events`` (``runs/bench-bridge-event.rst``) cannot join the bench: the locked testbench selects cases from a fixed list of names. Mutant ``u_blob.event_bridge_b[6]`` still survives in sign-off.
- (closed) The kit's extra DRC rules ran once on the release layout with ``make extra-rules`` in a folder of its own: ``PASS  drc  3 of 3 items passed, 8475 s`` (141 minutes, while the views and reports ran beside it).
- ``make reports`` stopped in the power by unit on the release layout (see above); the fix is not yet run, so the power by unit, the spares' share of the readout and ``make area`` on the release layout are open.
