Partition H-tree routed as drawn
================================

The partition clock pins are fed by an H-tree of ``BUFx12`` buffers along
the spine's centre line (``flow/sorotin_cse/clock_partitions.tcl``). The
global-route stage balances it against the top's registers on the global
router's estimate (``clock_balance.tcl``). On run ``r14`` the routed
arrivals no longer matched that estimate, flat skew reached 103.3 ps at SS
and 1,310 endpoints that met hold at global route missed it after routing.
Every trial below starts from ``r14``'s clock-tree database (commit
4b62748) with ``r14``'s partition views, runs the global-route stage and
the detailed route at 8 threads, and is measured on its own extraction
(OpenRCX with the platform's rules) with ``scripts/flat_timing.py`` in func
mode and ``scripts/flat_skew.py``, before any routed ECO.

Cause
-----

The global router leaves the clock layer range when M4 is full. Its guides
for the H-tree's centre net in ``r14`` ran 86 um on M2 and 41 um on M6
west of the die centre, and the east branch dropped to M2 three times near
the crowded east end, although the clock layers were M4-M5. The detailed
router follows the guides. The estimate also treats every wire alike, while
the extraction shows the H-tree's long nets dominated by coupling to the
spine's bus wires (``r14``, routed, ground plus coupling)::

   net                          total fF  coupling fF  R ohm
   clk_partitions_trunk_1_net     44.3       18.9      5822
   clk_partitions_west_net        13.9        1.2      3134
   clk_partitions_east_net        24.8       15.1      3903

The partition pins' arrivals, estimate at global route against extraction
(``r14``, ps)::

   pin        GRT FF  routed FF   GRT SS  routed SS
   u_agent0   306.3    265.3      493.9    423.7
   u_agent1   305.4    260.3      492.6    415.6
   u_agent2   291.2    274.3      476.7    435.0
   u_agent3   295.5    277.7      481.6    439.3

The west pins were estimated 12 ps later than the east at FF and came out
14 ps earlier. The whole clock tree is estimated slow at global route
(the root multiplexer's output 81.1 ps against 58.0 ps routed at SS, the top's
registers about 70 ps), and more on the top's register tree, whose trunk
nets carry the tree builder's double-spacing rule and extract at 0.117
fF/um on M4 and M5 (the platform's estimate is 0.189 on M4), than on the
H-tree.

Fixes
-----

1. Straight routes (``clock_htree_route.tcl``). After the first global
   route, the router's routes are written out, each H-tree net's route is
   replaced by a straight one (trunk on M4 along the driver's gcell row, or
   on M5 along its column for the column nets, a via stack at every pin),
   and the routes are read back, so that the balance, the flat hold estimate
   and the guides all see the wires that the detailed router then lays.
   The global-route hook does it again at its end for any H-tree net that a
   repair touched.
2. A non-default rule on the H-tree nets: twice the spacing on M4 and M5,
   which cuts the coupling that made the east half slower. Twice the width
   as well (trial 2) would have halved the centre net's 4.7 kohm, but the
   detailed router then stalled at 15 to 18 violations of the RECTONLY rule
   on M4 and M5 where the wide wires met their vias, and was stopped after
   its 15th iteration::

      [INFO DRT-0199]   Number of violations = 15.
      Viol/Layer          M4     M5
      Rect Only            3     12

3. A trim on the routed clock (``clock_trim.tcl``, in the routed ECO before
   the hold rounds). The ECO's first flat timing gives every flop's arrival
   at SS. Where flat setup at SS is under 5 ps, the H-tree's buffers are
   swapped to RVT of the same footprint, a level at a time from the common
   trunk down, to move all partitions later, until setup holds with the
   skew under 92 ps. Where flat skew is over 80 ps, they are swapped to SLVT
   to move the partitions toward the top's registers, as far as setup
   allows. Flat timing runs again after each try. A swap changes no wire.

Trials
------

``A`` is ``r14``'s global-route database with only its guides for the
H-tree replaced by straight ones (the balance still judged on the old
routes). ``1`` is the global-route stage with fix 1, ``2`` adds the rule of
twice the width and spacing (stopped in detailed routing), ``3`` the rule of
twice the spacing (commit e95b575). Trim rows are fix 3 run alone on that
trial's routed layout, in a session that loads it as the ECO does.

In trial 1 the pins spread 32 ps at SS although the estimate had them
within 2 ps: the straight nets are coupled unevenly (extracted, ground plus
coupling)::

   net                          total fF  coupling fF
   clk_partitions_trunk_1_net     44.7       29.4
   clk_partitions_west_net        14.3        5.1
   clk_partitions_east_net        20.6       13.0
   clk_partitions_column_1_net     9.3        0.3
   clk_partitions_column_3_net    15.1        8.6

and every trim level cost flat setup on ``core0_up_valid`` into
``u_agent0``'s ingress entries, the earliest partition, which had 5.0 ps
before the trim: one level left -1.9 ps, so the trim kept none.

.. list-table:: Routed, before the routed ECO
   :header-rows: 1

   * - Trial
     - Pins spread SS / FF (ps)
     - Flat skew SS / FF (ps)
     - Flat setup SS (ps)
     - Flat hold FF (ps, endpoints)
     - GRT delay cells
     - Router violations
   * - ``r14``
     - 23.8 / 17.5
     - 103.3 / 79.7 (after its ECO)
     - +7.1 (after its ECO)
     - -6.4, 6 (after its ECO)
     - 2,809
     - 0
   * - A
     - 2.2 / 3.6
     - 103.7 / 80.1
     - +21.8
     - -21.8, 1,566
     - 2,809
     - 0
   * - A, trim 3 levels (4 cells)
     - 
     - 84.1 / -
     - +11.0
     - -
     - 
     - 
   * - 1
     - 32.0 / 23.6
     - 96.9 / 74.2
     - +5.0
     - -26.1, 1,224
     - 1,904
     - 0
   * - 1, trim
     - 
     - 96.9 (no level kept setup)
     - +5.0
     - 
     - 
     - 
   * - 2
     - stopped
     - 
     - 
     - 
     - 584
     - 15 (RECTONLY)
   * - 3
     - 14.1 / 9.9
     - 61.0 / 45.1
     - -17.4
     - -7.1, 6
     - 1,904
     - 0
   * - 3, trim
     - 
     - 80.8 / 52.9
     - +5.2
     - 
     - 
     - 

Trial 3 routed clean (0 violations, 36.8 minutes at 12 threads) and its
partition pins came within 14.1 ps at SS, the east still latest, since the
double spacing left less coupling to differ (centre net 44.7 fF in trial 1).
Flat skew fell to 61.0 ps at SS and 45.1 ps at FF, and flat hold before any
routed ECO to six endpoints (-7.1 ps at FF on ``axi_rresp[1]``, against
1,224 endpoints in trial 1). The partitions now arrive ahead of the
top's registers (partition flops 580.5 to 632.0 ps at SS, top's 575.3 to
636.4 ps), and flat setup at SS is -17.4 ps on 53 endpoints, all of them
``core0_up_valid`` and ``core4_up_valid`` into the ingress entries of the
two west partitions::

   path_setup  -17.4  core0_up_valid  u_agent0/u_ingress/entry_data[1][254]$_DFFE_PP_/D
   path_setup  -17.1  core4_up_valid  u_agent4/u_ingress/entry_data[1][254]$_DFFE_PP_/D

The trim therefore moves the partitions later when flat setup is short
(RVT, about 10 ps at SS a level) as long as the skew stays under 92 ps, and
earlier (SLVT) only when the skew is over 80 ps and setup allows.
On trial 3's routed layout the trim took two levels to RVT (the delay chain
at the trunk's start and ``clk_partitions_trunk_0``, three cells)::

   Clock trim: at SS top flops 575.3 to 636.4 ps, partition flops 580.5 to 632.0 ps, flat skew 61.0 ps, flat setup -17.4 ps
   Clock trim: 1 levels, 2 cells to R, flat skew 72.8 ps at SS (was 61.0), flat setup -2.3 ps at SS (was -17.4)
   Clock trim: 2 levels, 3 cells to R, flat skew 80.8 ps at SS (was 61.0), flat setup 5.2 ps at SS (was -17.4)

Flat timing after it, before any hold repair: setup +5.2 ps at SS; hold
-7.1 ps at FF func (7 endpoints), -12.4 ps at FF and -20.6 ps at SS in
shift (5 and 2 endpoints), against 1,566 to 3,154 endpoints in ``r14``'s
trials; ``scripts/flat_skew.py``: FLAT SKEW PASS, 80.8 ps at SS and 52.9 ps
at FF.

Not run
-------

None of the trials above ran the routed ECO's hold rounds, the final
report, the views, sign-off or the scan shift; their figures are the routed
base's, timed flat on the trial's own extraction. The trim ran in a session
that loads the routed layout as the ECO does, not inside the ECO.

The routed ECO on trial 3
-------------------------

Trial 3's routed layout was then run through the whole routed ECO
(``eco.tcl`` of commit aa51a8b, 6 threads, the partition of run
``agent-upvalid-swap`` for flat timing), in a build folder of its own.
Three findings, each a change or a listed weakness:

1. The ECO stopped at its first hold cell::

      [ERROR EST-0104] inconsistent parasitics state

   The trim swaps masters through the database outside any repair, which
   leaves the H-tree's nets marked for a new estimate; ``insert_buffer``
   then refuses to start. A minimal session (load as the ECO does, swap
   ``clk_partitions_trunk_0`` to RVT, ``global_route -start_incremental``,
   one ``insert_buffer``) fails the same way, and passes when the
   placement estimate is made again and the base's extraction read over
   it after the swap. Commit b15bfb1 does that after the trim; a swap
   changes no wire, so the extraction still holds for every net.

2. With that, the trial's ECO took the same two trim levels (flat setup
   +6.0 ps at SS, skew 80.8 ps) and placed 199 delay cells in round 1
   (153 ``HB1xp67``, 43 ``HB2xp67``, 2 ``HB3xp67``, 1 ``HB4xp67``), all
   within their flat setup slack. The detailed router then stopped near
   the end of its first iteration on the D pin of a flop that the ECO did
   not touch (whether its net was among the 398 routed again was not
   checked; commit 3901b78's message says so without that check)::

      [ERROR DRT-1231] Pin u_merge/g_entry\[11\].data\[80\]$_DFF_P_/D does not have access point

   The router raises this when a worker holds a pin of one of its nets
   whose access points all lie outside the worker's box. Pin access had
   found points for every pin (``#stdCellPinNoAp = 0``), and the nearest
   ECO cell sat two rows above the flop, in the layout written just before
   the route. The ECO's retry (the cell's nets
   routed afresh, the router run again in the same session) started from
   the failed run's routes: 15,618 violations after its first iteration,
   2,799 and 2,078 after the next two (``r14``'s round 1: 555, 199, 204,
   0). The trial was stopped there. ``r13``'s ECO had met the same error
   and ended at 1,054 violations.

3. Running pin access before the incremental global route, as the flow's
   own global-route step does (commit 3901b78), gave 15,276 violations
   after the first iteration of round 1 on the same layout: the pin-access
   run loads the detailed router's design before the route, as the failed
   attempt had. Commit fa7f3be takes it out again.

The error of item 2 is therefore open: the ECO can't yet recover from it
inside one session, and nothing here prevents it. It depends on where the
rounds' cells land; ``r14``'s two rounds (1,169 and 56 cells) did not meet
it.
