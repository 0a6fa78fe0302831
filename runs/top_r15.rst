Run 15: release build of the routed H-tree and the trimmed ECO
==============================================================

Run ``r15`` is one ``make signoff NUM_CORES=8`` in a clean clone with an
empty ``build/`` (a link to a cache folder of its own), started at 19:19 on
commit aa51a8b. It is the first build in which the partition H-tree is
routed as drawn (``runs/top_htree_route.rst``) and the partition ECO ends in
threshold-voltage swaps (``runs/agent_up_valid_hold.rst``).

How the clone moved
-------------------

Trials on trial ``top-htree-3``'s layout ran beside the build and found two
faults in the top's routed ECO script, which only the ECO stage reads
(``flow/sorotin_cse/eco.tcl``). The clone was moved forward while the build
ran, and the make was restarted in the ECO stage:

- 19:55, during the partition's detailed route: to b15bfb1 (the trim's
  EST-0104, fixed). No top stage had started.
- 22:12, during the top's detailed route: to 3901b78 (pin access before the
  ECO's global route). The ECO started with it at 22:10 and was stopped at
  22:34, once the trial showed 15,276 router violations after the first
  iteration with that change.
- 22:35: to fa7f3be (that change taken out; ``eco.tcl`` as in b15bfb1) and
  ``make signoff`` started again. The content stamps found every partition
  stage and every top stage up to the routed base current
  (``stamps: sorotin_cse: current and dated in order: base/synth, ...,
  base/final``); only the ECO ran again.
- 23:25: the ECO was stopped in its round 1 (below), and ``make signoff
  TOP_VARIANT=feed`` started at commit fa7f3be, which signs off the routed
  base with its grid feed and no ECO.
- 23:35: to 5551dff, which adds one pending row (the top's recorded cell
  area, below) before the top's sign-off read it.

Every stage's inputs are therefore those of commit fa7f3be, and its pending
list that of 5551dff; no stage was built from a mix of commits. After the
run, ``make stamps-status TOP_VARIANT=feed`` in the clone at 5551dff gave
every stage of both levels ``current``, and the top's ``eco/eco`` ``not
built``.

Partition
---------

Built from synthesis with its ECO in 86 minutes (``build-cse_agent``
5,174 s), views in 182 s. The partition ECO ended as in run
``agent-upvalid-swap`` (69 cells, hold 5.31 ps at FF and setup 11.36 ps at
SS in the ECO's timing). ``signoff run signoff/cse_agent_eco.toml``:
SIGNOFF PASS, 30 checks, 685 s. Floorplan, SLVT, skew (at most 40 ps at
every corner) and scan (4 chains, 6,381 flops) PASS.

Top: clock and global route
---------------------------

The global-route stage took 17.7 minutes, the detailed route 45.3 minutes
and ended with 0 violations. The balance, on the global route's estimate
with the H-tree's straight routes read back (``5_1_grt.log``)::

   Clock balance, global route: partition pins 446.6 445.4 445.1 445.7 446.7 445.3 445.6 445.8 ps, plus 230.7 ps insertion, mean 676.4 ps
   Clock balance: 11 cells on 9 early branches, target 676.4 ps, window end 709.9 ps
   Clock balance, balanced: top registers 7055, 652.9 to 709.7 ps, mean 680.1 ps at slow

Flat timing at global route placed delay cells at 1,664 pins (1,041
``HB1xp67``, 489 ``HB2xp67``, 103 ``HB3xp67``, 31 ``HB4xp67``; ``r14``:
2,809), from -28.4 ps at FF func on 262 endpoints.

Top: the routed base, flat
--------------------------

Flat timing of the routed base on its own extraction, as the ECO read it
(``6_eco.log`` of the eco variant, kept beside the build):

=======  ======  ======  ==========  ===========
Mode     Corner  Check   Worst       Endpoints
=======  ======  ======  ==========  ===========
func     FF      hold    -2.3 ps     3
func     SS      setup   +9.1 ps     0
func     SS      hold    +13.8 ps    0
shift    FF      hold    -6.8 ps     5
shift    SS      hold    -4.3 ps     1
=======  ======  ======  ==========  ===========

``r14``'s routed base had -22.2 ps on 1,310 endpoints at FF func. The
flops' arrivals at SS (mid of early and late): the top's 584.0 to 642.7 ps,
the partitions' 581.0 to 634.0 ps, so flat skew 61.7 ps at SS with
+9.1 ps of flat setup; the trim found both within its aims and swapped
nothing::

   Clock trim: at SS top flops 584.0 to 642.7 ps, partition flops 581.0 to 634.0 ps, flat skew 61.7 ps, flat setup 9.1 ps
   Clock trim: flat setup and skew are within their aims, the tree stays

Top: routed ECO, stopped
------------------------

Round 1 placed delay cells at 148 pins (90 ``HB1xp67``, 57 ``HB2xp67``, one
``HB3xp67``), 125 of them in ``u_merge``, nearly all on scan inputs. The
detailed router went from 441 violations after its first iteration to 192
after the second, then stopped on the scan input of a ``u_merge`` flop that
was not one of the 148 pins::

   [ERROR DRT-1231] Pin u_merge/g_entry\[10\].data\[20\]$_DFF_P_/SI does not have access point

This is the error that trial ``top-htree-3``'s ECO met on another
``u_merge`` flop (``runs/top_htree_route.rst``), and that ``r13``'s ECO met
before ending at 1,054 violations. The ECO's retry starts from the failed
run's routes, so the ECO was stopped and the top signed off on its routed
base with the grid feed (variant ``feed``). Open: the ECO's detailed route
needs a way past this error; placing the rounds' cells apart from the
``u_merge`` flops' pins, or routing each round in a fresh session, are the
two causes' candidates, neither tried.

Verdicts
--------

``make signoff NUM_CORES=8 TOP_VARIANT=feed`` ended in MAKE SIGNOFF FAIL,
2 of 18 steps failed (``build/signoff/verdicts.txt`` of the last start; the
partition's steps ran again there on the kept build and passed again)::

   build-cse_agent        PASS      3 s  make[1]: Nothing to be done for 'agent-eco'.
   signoff-cse_agent_eco  PASS    463 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   floorplan-cse_agent    PASS      7 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      1 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     66 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     63 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 1.0 min
   build-sorotin_cse      PASS    478 s  stamps: sorotin_cse: stamped base/synth, ..., base/final, feed/feed
   views-sorotin_cse      PASS    262 s
   floorplan-sorotin_cse  PASS     12 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS
   scan-sorotin_cse       PASS   1218 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 20.3 min
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    FAIL   1686 s  SIGNOFF FAIL sorotin_cse (not signed off): 28 passed; failed: slack; open: record
   flat-timing            FAIL    316 s  FLAT TIMING FAIL: sorotin_cse, 3 problems
   flat-skew              PASS      2 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 61.7 ps against 100 ps
   pll-supply-drop        PASS      0 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The top's ``signoff run signoff/sorotin_cse.toml -D variant=feed``: 28
checks passed, among them routing (0 violations), DRC (the deck's
windows), LVS, IR (1.57%), power (223.7 mW), clocks, exceptions and the
gate-level runs. Slack failed on hold only; the record's cell area is the
pending row named above. Sign-off's slack, worst per corner (ps)::

   func   setup  +16.6 SS  +117.5 TT  +167.2 FF   hold +15.6 SS  +6.3 TT  -2.3 FF (3 endpoints)
   shift  setup +976.2 SS  +983.3 TT  +985.8 FF   hold  -4.3 SS  -1.3 TT  -6.8 FF (1, 1, 5 endpoints)

The hold misses are the ones flat timing of the routed base gave to the
ECO (table above): in func, three ``u_merge`` scan inputs fed from another
entry's flop; in shift, the first stage of ``u_regs``' ``ack_accept``
synchronizer, between the test-mode roots. Setup at SS is
+16.6 ps on ``axi_arready`` into ``u_axi/queue_read_slot[1]``, where the
ECO's own timing of the same layout read -9.4 ps: the ECO reads its
constraints before any parasitics, so their reference register for the
ports' delays is chosen on other arrivals than sign-off's.

Flat timing of both levels (``scripts/flat_timing.py``) on the final
layouts::

   mode   corner check   worst ps   total ps  failing
   func   fast   hold        -2.3       -3.2        3
   func   slow   setup        9.1        0.0        0
   func   slow   hold        13.8        0.0        0
   shift  fast   hold        -6.8      -11.0        5
   shift  slow   hold        -4.3       -4.3        1

Flat skew 61.7 ps at SS (``r14``: 103.3), so the ``flat_skew`` row is
removed. ``r14``'s flat hold misses on ``coreN_up_valid`` are gone with the
partition ECO's delay cells. SLVT 15.23% of 255,423 standard cells.

Against ``runs/signoff.csv`` (``r14``'s eco variant) the top's cell area
fell from 6,112.2 to 5,931.3 um2, outside the 2% band, and is kept open
under ``sorotin_cse:record:cell_area_um2``; setup slack (+16.6 against
+26.1 ps), power (223.7 mW) and wire length (717,340 um) stay inside it.
``runs/signoff.csv`` was not renewed, since no ``--record`` run was made.

Trial after the run: a smaller hold margin
------------------------------------------

With the build ended, the routed ECO ran once more on ``r15``'s kept base
in a folder of its own (6 threads), with ``ECO_HOLD_MARGIN=2.0`` in place
of the script's 6 ps, to see whether fewer cells keep the router clear of
DRT-1231. Round 1 placed 17 delay cells (34 nets routed again, against 148
and 292), and the router's first iteration ended at 208 violations. At
00:59, 60% into its second iteration, it had not met the error; the trial
was still running when this record was written, and it ends with the
session, so its outcome is not known. A margin of 2 ps is not the flow's
setting and was not signed off.
