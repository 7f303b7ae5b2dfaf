Bench case for a bridge on a merged blob's second pad
=====================================================

The mutation run of release 1.2 left one drawn mutant alive, ``u_blob.event_bridge_b[6]`` inverted (``rtl/blob_table.sv`` line 411). The blob table queues the partner updates of every labeler step that finds a bridge as one entry of a ring of eight, and this bit marks that the step's union found a bridge when it met the other blob's second pad. By the block plan ("Bridges") that bridge only sends pad ``p`` partner ``f``, and pad ``p`` always has a partner by then, because it got one when it became the other blob's second pad. No record can show the update. The mutant shows only where that update is the entry's one update: the inverted bit leaves the entry with nothing to send, so it is never released and the field never ends. No bench case had such a union on entry 6.

Case
----

``bridge_events`` is one field of 10 lines of 512 heights with 33 pads. At each site one blob runs down from pad ``a`` onto pad ``b``, the next one from ``b`` onto ``c``, and paste on bare board on the line below joins them. The union meets ``b``, which the first blob holds, and then ``c``, which is its only bridge. Three sites on lines 1 to 3 put the first union at the seventh bridging step after the core reset, so on entry 6. Eight sites on lines 5 to 7 put unions on entries 1 to 7 and 0. ``model/gen_cases.py`` replays the field through the model's labeler and asserts these positions, the partners (``a`` to ``b``, ``b`` to ``a``, ``c`` to ``b``) and the labeler work condition, so the testbench also holds the summary record to 24 cycles.

The testbench selects a case by name from a fixed list, and any other name fails. The testbench is locked, so it does not list ``bridge_events``, and ``design.json`` keeps its eleven rows. The case runs as a bench row once the testbench names it. The runs below used a copy of the testbench in the build folder that differs from ``tb/skate_spa_tb.sv`` only by the name in that list.

Runs
----

The design's bench passed with ``signoff run signoff/skate_spa.toml --only bench --out build/so_bench -j 4`` (15 of 15 items). The locked testbench from that run, given ``+test=bridge_events``, stops at once:

::

    BENCH FAIL unknown test bridge_events

The testbench copy was built with Verilator and sign-off's bench options, once with ``rtl/`` and once with a copy of ``rtl/`` in which the only read of the bit is inverted at entry 6 (``assign update_valid[3] = event_bridge_b[head] ^ (head == 3'd6);``). Sign-off's mutant inverts the register's output, and its hold path is overwritten when the entry is written, so both read the same value. Each run was ``+test=bridge_events +period_ns=8.695`` from the project root:

::

    design:  summary record of field 0 came 9 cycles after its last beat
             bridge_events: 1280 beats and 34 records checked
             BENCH PASS
    mutant:  cycle 23084, bridge_events: no beat or record moved for 20000 cycles (468 beats and 34 records waiting)
             BENCH FAIL no beat or record moved for 20000 cycles (468 beats and 34 records waiting)

The eleven rows of ``design.json`` all pass on the hand-made mutant, as they do on sign-off's. The same inversion on any one entry from 0 to 7 stops the case, on entries 6, 7 and 0 while beats still wait and on the others during readout, and with no entry inverted the case passes.

Sign-off's bench, coverage and mutants ran twice, with ``signoff run signoff/skate_spa.toml --only bench,coverage,mutants -j 4``: on this branch as committed (``--out build/so_mut``), and on a copy of the project whose testbench lists the case and whose ``design.json`` has a twelfth row, ``+test=bridge_events``. Both runs passed their three checks:

============================== ================================ ================================
Figure                         as committed                     copy with the twelfth row
============================== ================================ ================================
bench items                    15 of 15                         16 of 16
mutants caught, all modules    29 of 30 (96.7%)                 30 of 30 (100%)
mutants caught, control logic  18 of 20 (90%)                   18 of 20 (90%)
mutant 11                      survived                         caught, ``test=bridge_events``
============================== ================================ ================================

The draw did not change, since the RTL did not. The two control survivors are those that the README explains.

Not run: the range checks, the gate checks and the four-state bench take their cases from ``design.json``, so none of them ran this case.
