Run 17: one make from an empty build at one commit
==================================================

Run ``r17`` is one ``make signoff NUM_CORES=8`` (partition and top
variant ``eco``) in a clean clone of commit 7edcbed, with ``build/`` a link
to an empty cache folder of its own, started at 07:03 and read while it
ran. Every stage of both levels was built in it, from synthesis on; no
stage was taken from another run. 7edcbed differs from 312c8d9, where
``r16``'s last sign-off ran, only in the README and the run records.

For its first 41 minutes the top's ``signoff run --release`` on ``r16``'s
layout (``runs/top_r16.rst``) ran beside it in another clone.

Partition
---------

Built from synthesis with its ECO in 103 minutes (``build-cse_agent``
6,204 s; ``r15``: 5,174 s, without a sign-off beside it), views in 222 s.
Both of its netlists, ``base`` and ``eco``, are byte for byte those of
``r15`` (same MD5 sums of ``6_final.v``); its Liberty views and LEF are the
same files, its SPEF differs only in the date line, and its GDS in 1,168
bytes, which were not examined. Sign-off SIGNOFF PASS,
30 checks, 598 s; floorplan, SLVT, skew (at most 40 ps at every corner)
and scan (4 chains, 6,381 flops) PASS.

Top: not the layout of ``r15``
------------------------------

The top's build left ``r15``'s path at its tapcell stage. The top's
synthesis and its first two floorplan steps gave the same files; the
database after ``2_3_floorplan_tapcell`` did not. A dump of both databases
showed the same rows and taps, and 70 of the ``u_clock_reset`` cells of the
core reset synchronizer and the partitions' reset copies at other sites.
The cause is in the tapcell hook (``flow/sorotin_cse/tapcell.tcl``,
``fix_cells_near``): it sorts the list of cells to fix with ``lsort
-dictionary``, and that list holds database handles, whose text is an
address that changes from one run to the next. The group is therefore
fixed in another order on every run. Two runs of the hook on the same
floorplan database (``2_2_floorplan_macro.odb`` of this build) placed 70
of the 144 ``u_clock_reset`` cells apart; the same hook sorting the cells by
name placed 0 apart. The design's netlist and constraints are the same in
both orders, but placement, the clock tree and every later stage start
from another point, so a rebuild of the top from the same commit does not
give the same layout. Partition stages have no such sort and came out the
same.

From there on (``r15`` in brackets):

- global placement's first HPWL differs by 756 database units, and the
  spine's placement moved 102 cells to the spine's edge (244);
- clock balance at global route: partition pins 446.7 to 448.4 ps
  (445.1 to 446.7), mean 678.0 ps (676.4), 14 balance cells on 12 early
  branches (11 on 9);
- flat timing at global route placed delay cells at 2,489 pins: 1,968
  ``HB1xp67``, 350 ``HB2xp67``, 147 ``HB3xp67``, 24 ``HB4xp67`` (1,664);
- global route 23.0 minutes (17.7); detailed route 63.5 minutes (45.3),
  ending with 1 M3 metal-spacing violation (0), which the ECO's route of
  the whole top replaces.

Routed ECO
----------

Flat timing of the routed base, as the ECO read it (``6_eco.log``): hold
0.0 ps at FF func, -16.5 ps at FF shift on 11 endpoints, -20.2 ps at SS
shift on 9; setup -10.2 ps at SS func on one endpoint; flat skew 83.0 ps
at SS (``r15``'s base: setup +9.1 ps, skew 61.7 ps). The clock trim swapped
3 cells to RVT on 2 levels of the partitions' clock, for flat setup of
+11.4 ps at SS with skew unchanged at 83.0 ps; the swap left func hold at
FF at -2.3 ps on 56 endpoints.

Round 1 placed delay cells at 758 pins (722 ``HB1xp67``, 26 ``HB2xp67``,
9 ``HB3xp67``, 1 ``HB4xp67``) and routed the whole top again from its
guides in 66.5 minutes (iteration 0: 15,446 violations; ``r16``: 11,221).
It ended with 1 violation, the base's: the same net at the same place.
Round 2 placed 68 cells (50 ``HB1xp67``, 18 ``HB2xp67``) and routed the
whole top again in 64.6 minutes (iteration 0: 15,563 violations). It ended
with 2 violations, which its report (``6_eco_drc_2.rpt``) lists as the same
net, the same box and the same layer twice. The ECO took 171.3 minutes
(``r16``: 130.5) and placed 826 delay cells in its two rounds, beside the
2,489 of the global route's stage.

Flat timing of each round's extraction, as the ECO read it (worst, ps):

=======  ======  ======  =======  =======  ========  ========
Mode     Corner  Check   Base     Trim     Round 1   Round 2
=======  ======  ======  =======  =======  ========  ========
func     FF      hold    0.0      -2.3     +0.2      +4.8
func     SS      setup   -10.2    +11.4    +7.7      +12.7
func     SS      hold    +13.8    +13.9    +12.7     +10.4
shift    FF      hold    -16.5    -16.5    +0.2      +4.8
shift    SS      hold    -20.2    -20.3    +11.7     +9.1
=======  ======  ======  =======  =======  ========  ========

The router's one violation beside the PLL
-----------------------------------------

The base's detailed route and round 1 each ended with one M3
metal-spacing violation, at the same place (``6_eco_drc_1.rpt``)::

   violation type: Metal Spacing
     srcs: obstruction: (7) net:u_merge/_00255_
     bbox = (34.2720, 171.1060) - (34.2900, 171.1210) on Layer M3

The obstruction is the routing blockage on M1 to M7 that draws the PLL's
keep-out (``flow/sorotin_cse/floorplan.tcl``); its north edge lies at
y = 171.106 um. The net is the output of ``u_merge/_13815_``
(``OR2x2``), placed in the first row north of the keep-out at
(34.128, 171.45): the tapcell hook cuts rows 0.3 um beyond the keep-out,
so that row's cells sit 0.344 um from the blockage. An M3 wire of the net
ends 15 nm north of the blockage's edge, closer than the layer's spacing.
On ``r15`` and ``r16`` no cell of that row needed such a route, and the
route was clean; ``r13``'s pending rows held M3 shorts and V3 cut spacing
beside the PLL, of the same kind. The blockage is no drawn metal (the
PLL's own shapes lie 10 um inside the keep-out), so the drawn DRC does not
see it; the router counts it as metal.

``drt::check_drc`` on the routed base, in a box round the place, gives the
same violation. Setting a minimum spacing of 0 on the blockages
(``dbObstruction setMinSpacing 0``) before the check does not remove it,
so the router's checker here does not take that property. A fix has to
keep the router's wires further from the blockage's edge: rows cut further
from the keep-out, or the blockage's edges moved onto the track grid. Any
such change moves the top's floorplan and needs a rebuild of the top.

Verdicts, and where the run stopped
-----------------------------------

The top's build (``build-sorotin_cse``) took 17,433 s (290.6 minutes),
its views 264 s. At 13:50, when the record was written, the make's
verdicts (``build/signoff/verdicts.txt``) were::

   synth-sorotin_cse      PASS     43 s  stamps: sorotin_cse: stamped base/synth (command ended with 0)
   build-cse_agent        PASS   6204 s  stamps: cse_agent: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-cse_agent        PASS    222 s  stamps: cse_agent: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-cse_agent    PASS      9 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      0 s  SLVT_SHARE PASS
   skew-cse_agent         PASS    100 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS    109 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 1.8 min
   signoff-cse_agent_eco  PASS    598 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build-sorotin_cse      PASS  17433 s  stamps: sorotin_cse: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-sorotin_cse      PASS    264 s  stamps: sorotin_cse: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-sorotin_cse  PASS      9 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS

SLVT: 15.17% of 256,400 standard cells. The top's sign-off, its scan
shift, the four-state check, flat timing, flat skew and the PLL supply
drop were running or waiting; the make was stopped then, so none of
them gave a verdict, and ``r17`` has no top sign-off. The top's
build is kept in the run's cache folder. With the router's violation in the
final route, the top's routing check would not pass; that is a reading of
the ECO's report, not a sign-off result.

What follows
------------

- Commit efdd5f7 sorts the hook's cells by name, so the top's floorplan no
  longer depends on the run; ``scripts/tapcell_repeat.sh`` runs the hook
  twice on one floorplan database and compares (on this run's database:
  67 of 144 cells apart with 7edcbed's hook, 0 with efdd5f7's). This
  changes the top's floorplan, so the top is rebuilt from its floorplan on.
- The router's violation beside the keep-out is open, with no fix tried in
  a route.
