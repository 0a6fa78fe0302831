Run 12: the release build from a clean checkout
================================================

Run ``r12`` is one ``make signoff`` at commit 70ee414 in a clean clone with
an empty ``build/`` (a new folder under /var/cache), at 6 threads a flow
call. It built both levels to GDS, the partition's ECO, the top's grid feed
and the views of both levels, ran ``signoff run`` on each level and the
project's own checks, and ended in ``MAKE SIGNOFF FAIL: 2 of 18 steps
failed`` after 3 hours 42 minutes (20:29 to 00:11). Commit 70ee414 holds the
global-route change for slew and the W data route (``top-r11``), so this is
its first routed layout.

Verdicts
--------

::

   synth-sorotin_cse      PASS     34 s
   build-cse_agent        PASS   5121 s
   views-cse_agent        PASS    107 s
   signoff-cse_agent_eco  PASS    408 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan-cse_agent    PASS      6 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      1 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     55 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     44 s  SCAN SHIFT PASS: 4 chains, 6381 flops
   build-sorotin_cse      PASS   5661 s
   views-sorotin_cse      PASS    126 s
   floorplan-sorotin_cse  PASS      8 s  FLOORPLAN PASS
   slvt-both-levels       PASS      0 s  SLVT_SHARE PASS
   scan-sorotin_cse       PASS   1135 s  SCAN SHIFT PASS: 36 chains, 58283 flops
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    FAIL   1587 s  SIGNOFF FAIL sorotin_cse: 26 passed; failed: drc, slack, electrical, record
   flat-timing            FAIL    302 s  FLAT TIMING FAIL: sorotin_cse, 4 problems
   flat-skew              PASS      1 s  FLAT SKEW PASS: clk_core skew at most 87.0 ps against 100 ps
   pll-supply-drop        PASS      1 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The partition's routed DEF and its LEF are byte for byte those of
``agent-rel`` (the third rebuild that gives the same layout). The top's
``drc`` and ``electrical`` failed only on pending rows that nothing failed
under any more, and ``record`` on the cell area against ``top-r10``'s
entry in ``runs/signoff.csv``.

Top, variant feed
-----------------

=================  ===========  ===========  ===========
Figure             SS           TT           FF
=================  ===========  ===========  ===========
setup, func        +17.7 ps     +128.4 ps    +176.9 ps
hold, func         +3.3 ps      -1.3 ps (1)  -7.9 ps (30)
setup, shift       +976.1 ps    +983.2 ps    +985.8 ps
hold, shift        -16.0 ps (7) -8.3 ps (6)  -8.5 ps (36)
=================  ===========  ===========  ===========

Slew is met at every pin and corner (``top-r10``: 177 pins at SS), which
confirms the global-route repair against the extracted M6 and M7
capacitance. The V5 spacing marker of ``top-r10`` is gone from the windows
that the deck ran; the abstract's missing V5 cuts, its cause, are not yet
fixed in this layout (see the record of the V5 marker). The router left no
violation (52.7 minutes of detailed routing). Power is 223.7 mW, static drop
1.57%, flat skew 87.0 ps.

The hold misses are scan links in the merge buffer and the AXI W buffer at
FF, and in shift the first stages of the status and acknowledge
synchronizers between the two test-mode roots (``ack_accept`` into
``u_ack_accept_sync`` at -16.0 ps at SS). At global route the partition clock
pins spread 10.8 ps (448.3 to 459.1 ps), where ``top-r10`` had 1.7 ps: the
column balance does not add a 26.8 ps buffer to close a 10.6 ps gap.

Flat timing
-----------

=======  ======  ======  ==============  ===========
Mode     Corner  Check   Worst           Endpoints
=======  ======  ======  ==============  ===========
func     SS      setup   -13.2 ps        36
func     FF      hold    -7.9 ps         29
shift    SS      hold    -16.0 ps        7
shift    FF      hold    -8.5 ps         37
=======  ======  ======  ==============  ===========

The flat setup misses run from ``core1_up_valid`` and ``core5_up_valid``
through the west partitions' ingress to the enables of their entries. On the
top's side each crosses two BUFx2 that the flow's hold repair at global
route added (55 ps at SS): that repair reads both corners in one session,
with the clock latencies mixed, and saw 953 hold endpoints. The partition's
Liberty view reads the pin's setup about 20 ps better than flat timing, so
the top's sign-off passes it. The routed hold ECO (record of the hold ECO)
runs on this layout; it mends hold only.

Routed hold ECO
---------------

The top's hold ECO ran on this build's routed base with the flow of commit
347080f (record of the hold ECO): 494 delay cells, 0 router violations,
63 minutes. Its sign-off at commit a2d27f5 (variant eco) is the design's
best: setup +15.8 / +128.5 / +177.0 ps at SS / TT / FF, hold +4.5 / +4.1 / -0.07 ps in func and -9.6 / -5.3 / -7.3 ps in shift, slew and DRC clean, verdict
SIGNOFF OPEN (29 passed; open: slack). Flat timing keeps the 36 setup misses and one shift hold miss
(``status[3]`` synchronizer, -9.6 ps at SS). On the ECO's layout the own
checks read: flat skew 87.0 ps (PASS), PLL supply drop 1.46% (PASS), SLVT
15.21% of 255,697 cells (PASS), floorplan and keep-out (PASS), scan shift
through all 36 chains (PASS, 15.8 minutes), flat timing (FAIL: setup -13.3
ps on 36 endpoints, hold -9.6 ps at SS and -7.3 ps at FF on one in shift).
Both levels' views were written with the view scripts of commit a2d27f5 and
read back (VIEWS PASS, 11 views a level).
