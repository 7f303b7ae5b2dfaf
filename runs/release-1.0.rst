Release 1.0
===========

Release 1.0 is commit acdbea7. In a clean clone at that commit, on eight threads, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from synthesis to GDS and ran the whole sign-off with the release bars and then the project's own checks, ``make views`` wrote and checked the hand-off views, and ``make reports`` wrote the reports at the peak workload. The layout is the one of run ``signoff-closure`` (the same final DEF, since no layout input changed), so the figures equal those of that run.

The release sign-off ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS skate_spa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks on the same layout:

    scan shift passed: 16 chains, 11507 flops, 1559 cycles
    XPROP PASS: no unknown control output over 202 cycles from reset
    clock_tree passed
    clock_trunk passed
    capture_hold passed
    OPEN supply_em: VSS Metal1 carries 0.8321 mA/um at (3319.13, 393.12), over 0.600 (pending supply_em)

The design is therefore released but not signed off: the supply current density of the Metal1 rails in the channel between the south macro rows stays open, with its cause and the three attempts in ``runs/closure.rst``.

Views
-----

``make views`` read each generated SDC in a fresh open-timer session with the hand-off netlist and SPEF:

    lef: 3554.4 x 1840.86 um, obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, 10 supply pins at the taps, 313 signal pins
    func    setup at slow_1p08V_125C  worst    0.482 ns, ports    0.482 ns, sign-off 0.568, source constraints 0.482 (tolerance 0.174)
    func    hold  at fast_1p32V_m40C  worst    0.078 ns, ports    0.078 ns, sign-off 0.076, source constraints 0.080 (tolerance 0.174)
    shift   setup at slow_1p08V_125C  worst   15.833 ns, ports   15.833 ns, sign-off 15.720, source constraints 15.832 (tolerance 0.800)
    shift   hold  at fast_1p32V_m40C  worst    0.078 ns, ports    0.078 ns, sign-off 0.076, source constraints 0.080 (tolerance 0.800)
    capture hold  at fast_1p32V_m40C  worst    0.078 ns, ports    0.078 ns, source constraints 0.080 (tolerance 0.800)
    views: all pass

The worst functional setup path of the hand-off view is a port path (``rec_ready`` to ``field_number[15]``), 0.086 ns below sign-off's worst, because a plain port budget gives up the common clock path that the block's own constraints credit. Sign-off does not time the capture mode, so capture is compared with the block's own constraints only.

Reports at the peak workload
----------------------------

The activity is that of the workload field alone on the final netlist, as the power check takes it. Excerpts of the reports in ``build/skate_spa/reports/handoff/``:

Timing, ten worst paths a mode::

    report                          worst  worst at a port  worst endpoint
    timing_func_setup               0.482            0.482  field_number[15]$_DFFE_PN0P_
    timing_func_hold                0.078            0.078  s_axi_wready
    timing_shift_setup             15.833           15.833  u_bank_even.a_select_mx[0]$_DFF_PN0_
    timing_shift_hold               0.078            0.078  s_axi_wready
    timing_capture_setup           15.833           15.833  u_bank_even.a_select_mx[0]$_DFF_PN0_
    timing_capture_hold             0.078            0.078  s_axi_wready

Static drop, slow corner::

    rail    worst drop    at 1.25 times  place
    VDD     7.13 mV 0.66%    8.91 mV 0.82%  FILLER_223_2164 on Metal1 at (1099.68, 903.42)
    VSS     8.22 mV 0.76%   10.27 mV 0.95%  ANTENNA_11 on Metal1 at (969.84, 1239.84)

Current density at 1.25 times against 60% of the LEF DC limit, the three layers with the least margin::

    VSS  Metal1     worst   0.8259 mA/um against 0.600, 0.44 um wide, at (3319.13, 393.12)   open
    VDD  Metal1     worst   0.6065 mA/um against 0.600, 0.44 um wide, at (258.44, 351.54)    open
    VSS  Metal5     worst   0.6887 mA/um against 1.200, 2.00 um wide, at (53.84, 1332.45)
    VDD  TopVia1    worst   0.1268 mA a cut against 0.840, 85 cuts, at (1797.98, 29.98)

Power by group and clock gating::

    group                mW
    clock            10.605
    sequential       24.165
    combinational     4.093
    macro             6.332
    total            45.196

    6673 of 11507 flip-flops (58.0%) are behind 94 clock gates; weighted by their flip-flops, the enables are high 11.1% of the workload

The reports' own power (45.20 mW) and sign-off's (45.29 mW) come from separate power runs on the same activity window, and differ by 0.2%. The Metal1 figures differ from the project's supply check on sign-off's drop run (0.826 against 0.832 mA/um) for the same reason.

Not run: the kit's extra DRC rules, the density rules and metal fill, and sign-off's timing of the capture mode.
