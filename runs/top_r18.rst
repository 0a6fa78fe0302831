Run 18: one make from an empty build at one commit
==================================================

Run ``r18`` is one ``make signoff NUM_CORES=8 AGENT_CORES=8 TOP_CORES=13``
(partition and top variant ``eco``) in a clean clone of commit 82c6fd7,
with ``build/`` a link to an empty cache folder of its own, started at
14:23 and read while it ran. Every stage of both levels was built in it,
from synthesis on; no stage was taken from another run.

82c6fd7 differs from 7edcbed, the commit of ``r17`` (``runs/top_r17.rst``),
in three ways that reach the build:

- the top's tapcell hook fixes the reset synchronizer's cells in name
  order (efdd5f7), so that the top's floorplan no longer depends on the
  run;
- the PLL keep-out's routing obstructions move their outer edges off the
  tracks where a via's pad would break spacing to them (82c6fd7, below);
- each level's flow calls keep a thread count of their own: 8 for the
  partition, as on ``r15`` and ``r17``, and 13 for the top (``r17``: 8).

Partition
---------

Built from synthesis with its ECO in 85.4 minutes (``build-cse_agent``
5,123 s; ``r17``: 6,204 s with a sign-off run beside it), views in 151 s.
Both of its netlists, ``base`` and ``eco``, are byte for byte those of
``r15`` and ``r17`` (same MD5 sums of ``6_final.v``). Sign-off SIGNOFF
PASS, 30 checks, 404 s; floorplan, SLVT, skew (at most 40 ps at every
corner) and scan (4 chains, 6,381 flops) PASS.

The keep-out's edges
--------------------

``r17``'s one router violation (``runs/top_r17.rst``) was an M3 spacing
error between a VIA23 and the keep-out's M3 obstruction. A dump of the
routed net showed why: the router ran an M2 wire along the track at
y = 171.135 um, 29 nm north of the obstruction's edge at 171.106. An M2
wire there clears the M2 obstruction (9 nm half width and 18 nm spacing
need 27), but the VIA23 that drops onto it has an M3 pad reaching 14 nm
below the track, so the pad stood 15 nm from the M3 obstruction, where 18
are needed. Each track grid has such a band: beyond the distance at which
its own wire fits and short of the distance at which every via's pad on a
neighbouring layer fits too. From the kit's layers and vias, in database
units (nm) from the edge:

=======  ===========  ==========  ======================================
Tracks   Edges        Band        Widest pad that sets its end
=======  ===========  ==========  ======================================
M2       north, south 27 to 32    VIA23's M3 pad, 14 nm, M3 spacing 18
M4       north, south 36 to 47    VIA45's M5 pad, 23 nm, M5 spacing 24
M6       north, south 48 to 59    VIA67's M7 pad, 27 nm, M7 spacing 32
M3       east, west   27 to 44    VIA34's M4 pad, 20 nm, M4 spacing 24
M5       east, west   36 to 55    VIA56's M6 pad, 23 nm, M6 spacing 32
M7       east, west   48 to 59    VIA67's M6 pad, 27 nm, M6 spacing 32
=======  ===========  ==========  ======================================

The floorplan hook (``flow/sorotin_cse/floorplan.tcl``) now moves each
outer edge of the obstructions outward, by the fewest database units,
until no track lies in its band. On this floorplan the north edge moved
3 nm (to 171.109 um, which leaves the M2 track at 171.135 26 nm away, too
close for a wire) and the west edge 45 nm; the south and east edges
stayed. The placement blockage stays at 10 um from the PLL. The top's
floorplan check (``scripts/check_top_floorplan.py``, commit e9b88ca, after
this run's commit) applies the same rule to every obstruction edge: on
``r17``'s placed top it fails on the M2 track 29 nm north of the edge and
an M3 track 35 nm west of it; on this run's floorplan it passes.

Top
---

Stage times at 13 threads (``r17`` at 8 in brackets): placement 4.1
minutes, clock tree 5.0, global route 17.2 (23.0), detailed route 29.9
(63.5), final report 4.3 (6.6).

- Clock balance at global route: partition pins 446.7 to 448.6 ps, mean
  678.2 ps; 10 balance cells on 8 early branches (``r17``: 14 on 12).
- Flat timing at global route placed delay cells at 2,489 pins: 1,989
  ``HB1xp67``, 309 ``HB2xp67``, 132 ``HB3xp67``, 59 ``HB4xp67``.
- Detailed route: iteration 0 had 14,808 violations; the route ended with
  0 (``r17``: 1, the keep-out's).

Routed ECO
----------

Flat timing of the routed base, as the ECO read it (``6_eco.log``): hold
-2.7 ps at FF func on 9 endpoints, -16.1 ps at FF shift on 21 and -26.0 ps
at SS shift on 13; setup +0.7 ps at SS func; flat skew 75.1 ps at SS. The
clock trim swapped 2 cells to RVT on 1 level of the partitions' clock, for
flat skew of 67.7 ps and flat setup of +10.6 ps at SS.

Round 1 placed delay cells at 134 pins (65 ``HB1xp67``, 59 ``HB2xp67``,
7 ``HB3xp67``, 3 ``HB4xp67``) and routed the whole top again from its
guides in 29.8 minutes (iteration 0: 14,767 violations) to 0 violations.
Round 2 placed 38 cells (36 ``HB1xp67``, 2 ``HB2xp67``) and routed the
whole top again in 28.5 minutes to 0 violations. The ECO took 82.6
minutes (``r17``: 171.3 at 8 threads) and placed 172 delay cells in its
two rounds (``r17``: 826), beside the 2,489 of the global route's stage.

Flat timing of each round's extraction, as the ECO read it (worst, ps):

=======  ======  ======  =======  =======  ========  ========
Mode     Corner  Check   Base     Trim     Round 1   Round 2
=======  ======  ======  =======  =======  ========  ========
func     FF      hold    -2.7     -2.7     +4.0      +5.3
func     SS      setup   +0.7     +10.6    +14.7     +11.0
func     SS      hold    +6.3     +6.3     +14.6     +14.6
shift    FF      hold    -16.1    -16.1    +4.1      +4.6
shift    SS      hold    -26.0    -26.1    +9.1      +6.7
=======  ======  ======  =======  =======  ========  ========

The top's build (``build-sorotin_cse``) took 9,105 s (151.8 minutes;
``r17``: 290.6 at 8 threads), its views 163 s.

Verdicts
--------

The make ended at 18:51 in ``MAKE SIGNOFF FAIL: 1 of 18 steps failed``,
4 hours 28 minutes after it started (``r17``'s build alone took 6 hours
30 minutes). Its verdicts (``build/signoff/verdicts.txt``)::

   synth-sorotin_cse      PASS     43 s  stamps: sorotin_cse: stamped base/synth (command ended with 0)
   build-cse_agent        PASS   5123 s  stamps: cse_agent: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-cse_agent        PASS    151 s  stamps: cse_agent: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-cse_agent    PASS      7 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      0 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     58 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     44 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 0.7 min
   signoff-cse_agent_eco  PASS    404 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build-sorotin_cse      PASS   9105 s  stamps: sorotin_cse: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-sorotin_cse      PASS    163 s  stamps: sorotin_cse: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-sorotin_cse  PASS      8 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS
   scan-sorotin_cse       PASS    795 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 13.3 min
   four-state             PASS      0 s  XCHECK PASS
   signoff-sorotin_cse    FAIL   1142 s  SIGNOFF FAIL sorotin_cse (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
   flat-timing            PASS    235 s  FLAT TIMING PASS: sorotin_cse, no negative slack in func shift at slow fast
   flat-skew              PASS      1 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 67.8 ps against 100 ps
   pll-supply-drop        PASS      1 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The top's sign-off failed one check, clocks, on two items::

   fail slew/func/TT: 88.511 ps (at most 60), u_axi/skid_last$_DFF_P_/CLK; 4 of 7266 pins over
   fail slew/shift/TT: 88.511 ps (at most 60), u_axi/skid_last$_DFF_P_/CLK; 4 of 7266 pins over

Every other check passed, the router's (routing, 6 of 6) and the record
(17 of 17) among them. The top's figures from its sign-off (ps):

=======  ======  =======  =======
Mode     Corner  Setup    Hold
=======  ======  =======  =======
func     SS      +11.0    +19.9
func     TT      +117.5   +12.2
func     FF      +172.6   +5.8
shift    SS      +971.7   +6.7
shift    TT      +978.9   +8.8
shift    FF      +982.0   +4.6
=======  ======  =======  =======

TNS 0 in every mode and corner. Cell area 5,885.1 um2 (record 5,942.9),
wire 722,693 um, power 223.7 mW, port skew 35.1 ps. Flat skew from
``u_pll/clk_out`` over the 58,103 flops of both levels: 67.8 ps at SS,
52.5 ps at FF. Flat timing: setup +11.0 ps at SS func, hold +5.3 ps at FF
func and +4.6 ps at FF shift. The top's floorplan check of commit e9b88ca,
run by hand on the final database, passes, the obstruction edges included.

The clock-pin slew
------------------

A timing session on the sign-off's own inputs (its layout, TT Liberty, TT
SPEF and func constraints) listed every register clock pin's slew: four
lie over 60 ps, 68.0 to 88.5, and the next is 34.0. Each of the four sits
on a net in the middle of a gated clock's tree (``clknet_1_0__leaf_...``
of ``u_axi/skid_clk`` and of ``u_merge``'s entry clocks 2, 3 and 8),
driven by one ``BUFx12`` and feeding about ten leaf ``BUFx12`` spread
over some 50 by 50 um; the register hangs on that net beside them,
at its far end (``skid_last`` 60 um west and 13 um south of the driver).
The leaf buffers' inputs on those nets read up to 85 ps too, but
sign-off judges register clock pins only. Six registers sit on such
branch nets in all; the other two read 31 and 34 ps.

Commit 6566db6 gives each register on a branch net (a clock net that also
feeds two or more buffers, inverters or partitions) a ``BUFx4`` of its own
beside its clock pin, in the ECO's round 1, so that the edge is restored
and the register's latency comes near its siblings', which sit behind leaf
buffers. The change reaches only the ECO stage, so the same build, kept,
redoes the top's ECO and everything after it at that commit (run ``r19``).
