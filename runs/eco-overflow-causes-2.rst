Run eco-overflow-causes-2: revision 2 signed off on the rebuilt base
====================================================================

The base of run eco-overflow-causes-1 (a clean clone at 28a8ea1, release 1.3.1's checksums) was signed off with ``make signoff THREADS=8``: SIGNOFF PASS, 30 checks, and every own check passed. On that build, at ecbe5c8, ``make eco-signoff SIGNOFF_ARGS=--record`` applied the whole patch, ran the ECO again and signed the revision off from the copy's root:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       11 of 11 items passed, 664 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  rtl          7 of 7 items passed, 1504 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS skate_spa_overflow_causes: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO ran again with the same files and gave the same GDS (sha256 37168273...), so the route repeats at its four threads. The 20 figures that the run wrote are committed in ``runs/signoff.csv`` under ``skate_spa_overflow_causes``.

=============================== ============ ============
Figure                          Base         Revision 2
=============================== ============ ============
setup, func, slow               +0.457039 ns +0.457039 ns
hold, func and shift, fast      +0.051675 ns +0.051675 ns
power over the workload's lines 39.756 mW    39.823 mW
clock power over the lines      8.492 mW     8.523 mW
static IR drop                  0.439%       0.440%
cells added, removed, resized   -            0, 0, 0
cells moved, nets rerouted      -            0, 44
wire length                     6,186,432 um 6,193,080 um
Metal5 and TopMetal1 wire (um)  1,484,039    1,484,039
                                and 187,256  and 187,256
mutants, control mutants        100%, 90%    100%, 90%
lines, branches covered         100%, 97.72% 100%, 97.74%
=============================== ============ ============

The power rises by 0.067 mW, 0.031 mW of it on the clock: group 28's gate is now open in every cycle, and the eight flip-flops behind it (groups 3, 28, 77 and 82) are clocked. The worst setup and hold paths are those of the base.

The own checks on the revision's layout (``make eco-own-checks``) passed before this sign-off, all but the supply check, which reads the sign-off's current files: scan shift through 16 chains and 11,710 flip-flops, four-state reset on the RTL and the ECO netlist, clock tree, clock trunk, capture hold (+0.153 ns at fast), four-state bench 12 of 12, and the spare check with the 18 used spares listed and the other 1,316 checked as built.

Patch
~~~~~

The patched model generated every case again. A script compared the new case files with the old ones: 11 cases are byte for byte the same, ``axi_tables`` changes in one summary record, bit 4 only, and ``overflow`` was rebuilt on purpose. The old ``overflow`` field is its first part, with the same beats and writes, and its summary changes in bits 4 and 5 only. Its other parts are a line over 512 segments with labels free, a label exhaustion with no line over 512, a field with neither, and a field after a core reset that cut the first part once both flags were set. The bench checks that bit 1 of every summary equals bit 4 OR bit 5, and that the workload field keeps all three clear.

Three mutants of the patched RTL were applied by hand, each in a copy of its own, and run through sign-off's bench:

=============================== ======================== ==========================================================
Mutant                          Runs that failed         First message
=============================== ======================== ==========================================================
line flag's set term dropped    overflow, axi_tables     ``record 0: got ... 000005ff00000023, expected ... 33``
label flag's set term dropped   overflow                 ``record 0: got ... 000005ff00000013, expected ... 33``
the two flags swapped           overflow, axi_tables     ``record 121: got ... 0000022a00010022, expected ... 12``
=============================== ======================== ==========================================================

A mutant that drops the flags' core reset passes the bench, because every summary follows a field start, which clears the flags too. The range checks' assertion bound to the labeler (both causes clear during a core reset, and the overflow flag equal to the OR of both causes in every cycle) fires on it 12 times. The range checks and the four-state bench passed on the patched RTL (19 of 19 and 12 of 12).
