Summary bound on every field: four attempts
===========================================

The bench measures the summary record's delay on every field, and the goal ``bench_max_summary_cycles`` holds the slowest to 24 cycles. Release 2.0's labeler began a segment only when it closed and dropped a passed-over run only when the next segment reached it, so the delay grew with the runs under or before the field's last segment: 528 cycles on the overflow case's first field, 261 on ``axi_tables``.

Each attempt was simulated on the committed cases (``signoff run signoff/skate_spa.toml --only lock,design,bench``) and on probe fields written by a scratch script that used the case generator and was not committed. Every probe field holds its paste at the east end of short lines (64 or 256 heights a line, pads 0 to 9), and each was run under the name of a bench case from a folder of its own:

- longseg: one segment over about 64 runs, closing with the field's last beat;
- passover: one dot at the east end of the last line, 512 dots on the west half of the line before (2,048 heights a line);
- stripes: 50 two-line stripes joined by one segment on the last line, with pad changes in its last three beats;
- checker, comb, noise: single heights with a new pad at every height over runs of the line before, groups of three, and random paste with random pads over the last 96 heights of every line;
- lastbeat, lastbeat2, lastrand: paste only in the field's last one or two beats, lastrand with 60 random draws.

Attempts
--------

1. Parts (kept, commit 3a8bd2a, changed in fc77df5). A segment over whole beats sends its progress to the labeler as a part at each further beat, so its runs are taken while its heights arrive. In fc77df5 a part carries the segment to the end of the beat before, which it always covers, so no part repeats the closing entry, and a run taken again after its root joined the segment's blob needs no parent step.
2. Passing over while waiting (kept, fc77df5). The encoder registers how far the line is cut, and the labeler drops every run that ends below it while no entry waits.
3. Holding the field's last beat until the labeler, the queue and the pipeline before it are empty (not kept). Built on attempt 1 alone, with the labeler's state read by name, as a simulation trial only.
4. A queue threshold of 2 entries in place of 4 (not kept). Built on attempt 1 alone.

Results
-------

Slowest summary delay in cycles after the last beat, and the workload's longest line (bound 1,105 cycles, 1,024 before):

============== ========= ========= ========= ========= ===========
Field          2.0       1         3         4         1 and 2
============== ========= ========= ========= ========= ===========
longseg        77        18        15        18        20
passover       522       522       522       522       13
stripes        84        38        26        34        41
checker        46        46        27        28        46
comb           35        35        21        28        35
noise          50        50        32        49        46
lastbeat       23        23        23        23        23
lastbeat2      30        30        26        30        30
lastrand       30        30        30        30        30
bench cases    528       24        (fails)   24        46
workload line  1,024     1,024     1,033     1,030     1,024
============== ========= ========= ========= ========= ===========

The bench row of attempts 1 and 2 includes the overflow case's fields added since, random pads over the east end of every line (noise, draw 5, 46 cycles) and paste in the last two beats (lastrand, draw 4, 30 cycles); with attempt 1 alone the committed cases of that time gave 24. Attempt 3 stopped in the malformed case (no beat or record moved for 20,000 cycles with one beat left to send), a cause that was not traced. It also made every field's last line longer by the pipeline's depth, which put the peak workload's last line at 1,033 cycles, and attempt 4 stalled the workload too. Both were dropped, since the line bound for the peak workload must not slow.

Cause of the miss
-----------------

The summary leaves 9 cycles after the last beat with nothing waiting in the labeler (fields of ``bridges`` and ``rank_chain``, bench log lines ``summary record of field N came 9 cycles``). The labeler does one join-list step a cycle, and the field's last beat alone can close five segments, each with a union and partner updates: the lastrand draws whose paste lies in the last five heights take up to 30 cycles, 21 more than an empty field, for work that no flow control can start earlier. Ahead of the last beat the queue threshold bounds the waiting entries but not their cycles, which the dense fields show (46 cycles). Meeting 24 cycles on every field needs a labeler that takes more than one step a cycle at the field's end, or a shorter path from the labeler to the record port, and neither was tried. The goal stays pending with the bench's 46 cycles.

Not checked: parent chains at the field's end were not probed; each step adds 4 cycles. The probe script and its fields are not in the repository.
