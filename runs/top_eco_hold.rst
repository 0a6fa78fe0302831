Top hold ECO from flat timing
=============================

The routed ECO of the top (``flow/sorotin_cse/eco.tcl``, variant ``eco``)
takes its hold paths from flat timing of both levels and mends them with
delay cells on the routed layout. This record covers its trials on
``top-r10``'s routed layout (sign-off's kept copy, with sign-off's FF
parasitics standing in for the flow's extraction and the partition of
``agent-rel``).

Cause
-----

The stage's earlier version repaired hold in the flow's session, which loads
the slow and fast corners together with the flow's constraints. There the
generated clocks take the slow corner's latency at the fast corner as well,
and ``scan_en`` and ``test_mode`` are free. On ``top-r10`` that session saw
2,255 hold endpoints below 0 where sign-off saw 15, and its repair added 2,852
cells, after which the stage was stopped (run ``top-eco-r10``). The list of
ten endpoints named by hand that replaced it was never run, and named only
what sign-off sees at the top: the flat misses of the east partitions'
core-link inputs (-8.7 ps at FF on 600 endpoints) lie inside the partitions,
where the top's sign-off reads the partition's Liberty view, about 5 ps more
optimistic than flat timing.

Fix
---

The stage now runs ``scripts/flat_timing.py`` on the routed top and the
partition's final netlist and parasitics, one session a corner and mode as
sign-off times them. Each session lists every hold path under the margin
(6 ps) with the pin where the top can mend it: the register input for a path
that ends in the top, and the partition's input pin for a path that enters a
partition, since the partition's cells are shared by all eight copies. Paths
that start and end inside one copy are counted and left.

Each listed pin gets one delay cell, the smallest of HB1 to HB4 that covers
the pin's need at both corners, judged by the change that the stage's own
session measures at the pin (the clock latencies that the session mixes
cancel in it). A second flat pass gives the setup slack at slow through every
listed pin, and a cell is kept only while that slack less its setup cost
stays above 5 ps. The cells are legalized with every other cell locked, the
changed nets are routed again incrementally, and the round's extracted
layout is timed flat once more.

Trials on ``top-r10``
---------------------

The first trial chose cells from their Liberty delay and checked setup in the
stage's own session. It routed clean and mended every flat hold miss, but
setup at SS fell from +8.4 to -13.8 ps on 41 endpoints: the up-link valid of
each east partition drives the enables of its ingress entries, and the flat
setup slack through ``u_agent6/core_up_valid`` was +27.3 ps, where the
partition's Liberty view, which the stage's session read, allowed the 31 ps
of an HB1. The status synchronizer ``g_status_sync[7]`` stayed at -2.1 ps in
shift: its HB1 sharpened a 98 ps edge at the D pin to 9 ps, which raised the
hold time by 4.8 ps, and the cell gained 4 ps where its delay was 27 ps.
Both led to the judgement by flat setup slack and measured gain.

The second trial kept setup at +8.5 ps and left two misses. The up-link
valid of ``u_agent2`` (-0.9 ps at FF, and three more pins just above zero)
took no cell, since even an HB1 would have cost more setup than its 27 ps;
buffers of 20 to 24 ps at SS now stand as a fallback for such pins. The
synchronizer ``g_status_sync[7]`` again gained 4 ps from an HB1 for which the
session measured 33: the session's change at that pin is not to be trusted
where the driver reaches the pin over a long wire. A register input in the
top with more than 100 ps of setup slack now gets a cell whose own delay at
FF exceeds the need by 15 ps (HB3 there). The flat setup pass read each
pin's slack with a path search at first, about 0.7 s a pin, and now reads
the slack of the cells behind the pin.

======================================  ==========  ==========  ==========
Flat figure, ``top-r10`` layout         before      trial 1     trial 2
======================================  ==========  ==========  ==========
hold, func FF (endpoints below 0)       -8.7 (600)  +4.0 (0)    -0.9 (1)
hold, func SS                           -0.4 (1)    +14.5 (0)   +14.5 (0)
hold, shift FF                          -10.0 (9)   -2.1 (1)    -2.1 (1)
hold, shift SS                          -4.6 (3)    +14.5 (0)   +14.5 (0)
setup, func SS                          +8.4        -13.8 (41)  +8.5 (0)
delay cells (HB1 / HB2 / other)         -           1,334 / 0   1,244 / 86
router violations after the round       -           0           0
stage time                              -           50 min      67 min
======================================  ==========  ==========  ==========

The trials ran at 6 threads in their own folder; detailed routing of the
round took 38.5 minutes and the two flat passes about 4 minutes each. Neither
trial was signed off, since the layout they start from has no GDS.

A third trial with the buffer fallback and the 15 ps cushion placed 1,215
HB1, 111 HB2, 3 HB3, 1 HB4 and 4 BUFx2 on the same 1,334 pins, with no pin
short of its need as measured. Its session was killed (exit 137) during
detailed routing while the release layout's ECO and sign-off ran beside it,
so it has no routed figures.

On the release layout
---------------------

Run ``top-r12``'s routed base (commit 70ee414) took the stage with the flow
of commit 347080f, in a folder of its own beside the release build, at 6
threads. The flat list held 494 pins (29 at FF func, the synchronizers and
scan links in shift); the stage placed 294 HB1, 186 HB2 and 14 HB3, routed
966 nets again with no violation (44.9 minutes of detailed routing, 63
minutes in all) and added the grid feed.

======================================  ==============  ==============
Flat figure, ``top-r12`` layout         base            eco
======================================  ==============  ==============
hold, func FF (endpoints below 0)       -7.9 (29)       +4.4 (0)
hold, func SS                           +3.3 (0)        +14.2 (0)
hold, shift FF                          -8.5 (37)       -7.3 (1)
hold, shift SS                          -16.0 (7)       -9.6 (1)
setup, func SS                          -13.2 (36)      -13.3 (36)
======================================  ==============  ==============

The shift miss left is the first stage of the ``status[3]`` synchronizer,
which was above the margin before the round: the cells placed at the
neighbouring synchronizers moved its route. A second round would list it.
Sign-off of the ECO's layout reads -0.07 ps at FF on ``axi_rlast``, a
memory-port input that the flat list had above its margin. Sign-off reads
such inputs about 4 ps worse than flat timing (``top-r10``: -4.0 against
-0.4 ps on ``axi_rresp[0]``); the cause of that difference is not traced. The setup misses are not the stage's
to mend (run record ``top-r12``).
