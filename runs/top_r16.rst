Run 16: the routed ECO routed whole, and both levels signed off
==============================================================

Run ``r16`` is one ``make signoff NUM_CORES=8`` (top variant ``eco``) in
the clean clone of run ``r15`` (``runs/top_r15.rst``), on its kept build,
moved to commit 2475c6f. That commit changes only the top's routed ECO
script (``flow/sorotin_cse/eco.tcl``), so the content stamps found every
partition stage and every top stage up to the routed base current, and the
make ran the top's ECO, its final report and GDS, the top's views and every
sign-off step. No stage was built from another commit's inputs: the stages
before the ECO have the same inputs at 2475c6f as at fa7f3be, where ``r15``
built them from an empty ``build/``.

The ECO's route, at its cause
-----------------------------

On ``r15``, trial ``top-htree-3`` and ``r13`` the ECO's incremental detailed
route never ended clean. It either stopped on ``[ERROR DRT-1231] Pin ...
does not have access point`` at a ``u_merge`` scan input beside the round's
cells, in its third iteration, or stalled (``r13``: 1,054 violations). The
292 changed nets of ``r15``'s round 1 rose to 408 violations in the first
iteration, and the retry in the same session started from 15,618. The
base variant routes the same global-route guides from no wires to 0
violations in 43 minutes, and the router keeps a guide for every net in the
database, the H-tree's straight routes included (393,973 guides at the
ECO's route against 393,136 at the base's).

Commit 2475c6f therefore routes the whole top again in each round: the
incremental global route gives the changed nets their guides, then every
signal and clock wire is destroyed and the detailed router runs from the
guides as in the base variant. ``ECO_REROUTE=changed`` keeps the old
incremental route. A route of the whole top costs about 50 minutes a round
instead of the incremental route's 25 to 45, and gives a route that the
base variant's settings have already closed.

Routed ECO
----------

From the ECO's log (``6_eco.log`` of the eco variant), 130.5 minutes in all:

=======  =====  ==========================================  ==============  =========
Round    Cells  Where                                       Detailed route  Violations
=======  =====  ==========================================  ==============  =========
1        148    125 ``u_merge``, 9 ``u_arbiter``, 9 ``u_axi``,  50.0 min       0
                4 ``u_regs``, 1 ``u_broadcast``
2        34     34 ``u_merge``                              53.6 min        0
=======  =====  ==========================================  ==============  =========

Round 1 used 90 ``HB1xp67``, 57 ``HB2xp67`` and one ``HB3xp67``; round 2,
27 ``HB1xp67`` and 7 ``HB2xp67`` at pins left under the 6 ps margin by
round 1's route. The detailed router's first iterations followed the
base's closely (iteration 0: 11,221 violations, base 11,239). The trim
found flat setup and skew within its aims and swapped nothing, as on
``r15``.

Flat timing of each round's extraction, as the ECO read it (worst, ps):

=======  ======  ======  =======  ========  ========
Mode     Corner  Check   Base     Round 1   Round 2
=======  ======  ======  =======  ========  ========
func     FF      hold    -2.3     +3.0      +4.0
func     SS      setup   +9.1     +13.9     +16.2
func     SS      hold    +13.8    +14.6     +14.5
shift    FF      hold    -6.8     +3.0      +4.0
shift    SS      hold    -4.3     +11.3     +11.0
=======  ======  ======  =======  ========  ========

The ECO's own timing of the same layouts read setup of -9.4 ps, -9.8 ps and
-9.0 ps at SS. That figure is known to be wrong: the ECO reads its
constraints before any parasitics (README, weaknesses). Sign-off read
+18.1 ps on the final layout.

Verdicts
--------

``make signoff NUM_CORES=8`` ended in MAKE SIGNOFF FAIL, 1 of 18 steps
failed (``build/signoff/verdicts.txt``)::

   build-cse_agent        PASS      3 s  make[1]: Nothing to be done for 'agent-eco'.
   synth-sorotin_cse      PASS      3 s  make[1]: Nothing to be done for 'top-synth'.
   views-cse_agent        PASS      2 s  make[1]: Nothing to be done for 'agent-views'.
   signoff-cse_agent_eco  PASS    501 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan-cse_agent    PASS     10 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      1 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     70 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     46 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 0.8 min
   build-sorotin_cse      PASS   8216 s  stamps: sorotin_cse: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-sorotin_cse      PASS    270 s  stamps: sorotin_cse: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-sorotin_cse  PASS     12 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS
   scan-sorotin_cse       PASS   1562 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 26.0 min
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    FAIL   2076 s  SIGNOFF OPEN sorotin_cse (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults
   flat-timing            PASS    360 s  FLAT TIMING PASS: sorotin_cse, no negative slack in func shift at slow fast
   flat-skew              PASS      2 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 57.7 ps against 100 ps
   pll-supply-drop        PASS      1 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The pending list that the run read (commit 49d7ba6) held only the row of
the top's recorded cell area, and the top's sign-off failed on nothing
else: ``cell_area_um2`` 5,942.9 um2 against the 6,112.2 recorded from
``r14`` (2% is 122.2). The other 16 recorded figures lay within their
bounds.

Sign-off's figures
------------------

Partition (``signoff run signoff/cse_agent_eco.toml``, SIGNOFF PASS), worst
slack per corner (ps)::

   func   setup  +11.357 SS  +73.072 TT  +106.417 FF   hold +9.730 SS  +8.755 TT  +5.156 FF
   shift  setup  +7761 SS    +7823 TT    +7856 FF      hold +9.730 SS  +8.755 TT  +5.156 FF

26,844 cells, 0 router violations, 0 DRC violations, IR drop 0.51%,
25.5 mW, partition clock skew 38.2 ps.

Top (``signoff run signoff/sorotin_cse.toml -D variant=eco``, SIGNOFF OPEN
on the record only), worst slack per corner (ps)::

   func   setup  +18.1 SS  +115.9 TT  +165.7 FF   hold +14.5 SS  +9.1 TT  +4.0 FF
   shift  setup +976.2 SS  +983.3 TT  +985.8 FF   hold +11.0 SS  +9.1 TT  +4.0 FF

TNS 0 in every corner and mode. Electrical (slew, capacitance) 13 of 13
items, so no pin over the slew limit; 0 router violations; DRC 0
violations in the deck's windows; LVS passes; IR drop 1.57%; power
223.7 mW; wire 717,500 um; cell area 5,942.9 um2 (40,853 placed cells at
this level).

Flat, both levels (``scripts/flat_timing.py``, ``scripts/flat_skew.py``)::

   mode   corner check   worst ps   total ps  failing
   func   fast   setup      165.7        0.0        0
   func   fast   hold         4.0        0.0        0
   func   slow   setup       16.2        0.0        0
   func   slow   hold        14.5        0.0        0
   shift  fast   setup      985.8        0.0        0
   shift  fast   hold         4.0        0.0        0
   shift  slow   setup      976.2        0.0        0
   shift  slow   hold        11.0        0.0        0

   slow:  all 58103 flops  584.6 to 642.4 ps, skew 57.7 ps
   fast:  all 58103 flops  354.4 to 400.0 ps, skew 45.6 ps

SLVT: 15.22% of 255,605 standard cells (both levels).

The record
----------

A ``signoff run --record`` beside the make's own top sign-off, scan shift
and flat timing was stopped by the kernel's out-of-memory killer after its
gate-level step (its process held 10 GB), so it wrote no record; a top
sign-off is now run beside no other one. Run again alone in the clone, on
the pending list of commit 9c2681b (empty), ``signoff run
signoff/sorotin_cse.toml -D variant=eco --record`` ended in::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sorotin_cse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and renewed five of the top's figures in ``runs/signoff.csv`` (commit
fc3df8b): cell area 6,112.2 to 5,942.87 um2, hold slack 5.995 to 4.045 ps,
setup slack 26.138 to 18.106 ps, power 223.729 to 223.719 mW, wire
717,813 to 717,500 um.

Second make, after the record
-----------------------------

The second ``make signoff`` (commit fc3df8b, every build stage current)
failed for a fault of the make, not of the layout. With nothing to build,
the partition's sign-off and the top's started together; the partition's
sign-off empties its folder when it starts, so the top's levels, power
and IR checks, 503 s in, found no ``build/signoff/cse_agent_eco/report.json``
(``error run: macro.report: there is no file ...``), and the record then
missed the power figure. The PLL drop check, which reads the top's IR
output, failed for the same reason. Its verdicts, from the saved copy::

   signoff-cse_agent_eco  PASS    872 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-sorotin_cse       PASS   1909 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 31.8 min
   signoff-sorotin_cse    FAIL   2382 s  SIGNOFF FAIL sorotin_cse (not signed off): 26 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults
   flat-timing            PASS    351 s
   flat-skew              PASS      2 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 57.7 ps against 100 ps
   pll-supply-drop        FAIL      0 s  PLL SUPPLY DROP FAIL: /work/rel4/build/signoff/sorotin_cse/ir/VDD_PLL.voltage.csv not found

The other steps passed as in the first make. On the first make the top's
build took 8,216 s, so the partition's sign-off had long ended; on ``r15``
it was 478 s against 463 s, so the race was won there by 15 s. Commit
312c8d9 starts the top's sign-off only once the partition's has ended.

Third make, at 312c8d9
----------------------

``make signoff NUM_CORES=8`` at commit 312c8d9, every build stage current
(``stamps: ... current and dated in order``), ended in MAKE SIGNOFF PASS,
18 steps (``build/signoff/verdicts.txt``)::

   build-cse_agent        PASS      2 s  make[1]: Nothing to be done for 'agent-eco'.
   synth-sorotin_cse      PASS      3 s  make[1]: Nothing to be done for 'top-synth'.
   views-cse_agent        PASS      3 s  make[1]: Nothing to be done for 'agent-views'.
   build-sorotin_cse      PASS      5 s  make[1]: '.../eco/6_final.gds' is up to date.
   views-sorotin_cse      PASS      5 s  make[1]: Nothing to be done for 'top-views'.
   floorplan-cse_agent    PASS     11 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      1 s  SLVT_SHARE PASS
   floorplan-sorotin_cse  PASS     17 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS
   skew-cse_agent         PASS    121 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS    131 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 2.2 min
   signoff-cse_agent_eco  PASS    769 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-sorotin_cse       PASS   1590 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 26.5 min
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    PASS   1827 s  SIGNOFF PASS sorotin_cse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing            PASS    351 s  FLAT TIMING PASS: sorotin_cse, no negative slack in func shift at slow fast
   flat-skew              PASS      3 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 57.7 ps against 100 ps
   pll-supply-drop        PASS      0 s  PLL SUPPLY DROP PASS: 1.46% at most 2%
   MAKE SIGNOFF PASS: 18 steps

The top's record check passed 17 of 17 items against the renewed file. The
build and its figures are those of the first make; only the sign-off steps
ran again. ``signoff run signoff/cse_agent_eco.toml --release`` at fc3df8b
on the same build ended in SIGNOFF PASS (30 checks).

Release run of the top
----------------------

``signoff run signoff/sorotin_cse.toml -D variant=eco --release --out
<own folder>`` at commit 312c8d9 on the same build (its partition report
that of the third make), run alone, ended in SIGNOFF PASS after 41 minutes
(signoff 1.6d)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: cell_area_um2=5942.9 wire_length_um=7.175e+05 power_mw=223.72 setup_slack_ns=0.018106 hold_slack_ns=0.004045 timed_endpoints=42730 exceptions=14 excepted_endpoints=196
   SIGNOFF PASS sorotin_cse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The other 22 checks passed as well; the lines above are an excerpt of the
run's output.

Not done: a ``make signoff`` from an empty ``build/`` at 312c8d9 or later.
Every stage up to the top's routed base comes from ``r15``'s make from an
empty ``build/`` at fa7f3be, and its inputs are the same at 312c8d9 by the
content stamps.
