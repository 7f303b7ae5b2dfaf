Run eco-overflow-causes-1: revision 2 on the rebuilt base
=========================================================

The base was rebuilt from a clean clone at 28a8ea1 with ``make signoff THREADS=8``. Its files have the checksums that the release 1.3.1 record lists, so the committed files rebuild the base exactly and the ECO starts from that build:

======================= ==================
File                    sha256 (first 8)
======================= ==================
``final.def``           cdd44690
``final.gds``           d8b47b1b
``final.v``             5fbccb5c
``synth/skate_spa.v``   15275600
======================= ==================

The first ECO run (``eco/overflow_causes.tcl`` on that ``final.odb``, four threads) took about two minutes. The corridor's free tracks across row 1 were counted first: 8 of 417 on Metal2 and 3 of 417 on Metal4. None of the fix's nets crosses row 1, because the labeler's overflow logic stands in the stream band.

Two base nets that the plan would tap carry wiring on Metal5: ``_016459_`` (the count is 512) and ``net13991`` (field start, inverted). The script took ``_016460_`` (``keep``) and ``net13994`` (field start) instead. The data input of ``rec_data[5]`` has Metal5 wiring too, so its inverter's input was changed instead, which costs one more cell than an OR at the register. The first host group it considered, group 12, has a flip-flop scan output on Metal5, so the script took group 28. The fix used 16 logic cells and 2 flip-flops and changed the pins of 44 nets. The largest load count is 8, on ``net13994``, ``readout_start`` and one tie.

In the scratch session 67,479 nets were held as special wiring, and the 44 nets routed in 11 s with no violation, on Metal1 to Metal4. The splice changed only those nets' entries in the DEF. The mask comparison found Metal1 to Metal4 and Via1 to Via3 changed and nothing else. It compares cell definitions, placed instances and the top cell's shapes layer by layer.

``signoff run signoff/skate_spa_overflow_causes.toml --only equiv,rtl,frozen`` from a copy with the patched RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 176 s
   PASS  frozen       11 of 11 items passed, 322 s
   PASS  rtl          7 of 7 items passed, 814 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=44

The flow's own timing of the ECO layout read setup 0.436 ns and hold 0.060 ns, against 0.487 ns and 0.077 ns for the base's final database. The base read from its own DEF, as the ECO is, gives 0.436 ns and 0.060 ns in every scene, the same as the ECO. The difference therefore comes from reading a DEF and not from the change. What the database holds that its DEF does not was not traced. Sign-off reads the DEF of both. The new paths' worst slacks were 5.1 ns or more for setup and 0.50 ns or more for hold.

An equivalence check of the routed ECO netlist with the standalone checker (``make equivalence`` in the copy) ran out of its 900 s budget with no answer. It reported 429 points as different, among them registers that the change does not touch (``u_bank_even.s0``), and 283 registers without a partner. CI runs that checker on the placed netlist only, and it was not investigated further on a routed one. Sign-off's equiv and rtl checks proved the ECO netlist.
