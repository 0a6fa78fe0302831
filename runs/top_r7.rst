Top run 7: placement repair, partition clock H-tree, test roots
===============================================================

Run ``top-r7`` rebuilds the top from its power grid (``2_4_floorplan_pdn``)
on the partition's ECO views at 8 threads (10 for detailed routing), with
commit e6bb673's flow. Synthesis and the first three floorplan steps are
``top-r6``'s, whose inputs did not change.

Placement
---------

``top-r6``'s placed top read -357.8 ps at SS on ``axi_arvalid``. The valid
outputs are gated by the core reset copy beside the memory port, whose buffer
tree reached every register of the port before the gate, and the port buffer
then drove 36 fF to the pin:

::

   u_clock_reset/u_reset_copy_axi/_5_/Y (NAND2x1)   fanout 3   187.7
   u_axi/_4636_/Y (BUFx2)                           fanout 10  583.6
   output2610/Y (BUFx2)                             36.4 fF    724.0
   axi_arvalid (out)                                           827.8   -357.8 slack

Global placement also left 155 memory-port cells in the rows between the
partitions and the die's north and south edges, where they pull toward the
W data pins over the east partitions. ``resize_pre.tcl`` now moves every cell
there that serves no core-link or scan port to the spine's edge below or
above its partition before the resizer runs, and ``detail_place.tcl`` repairs
setup on placement parasitics (ideal clocks) before legalization:

===============================  ==============  ==============
``3_place.odb``, SS              ``top-r6``      ``top-r7``
===============================  ==============  ==============
worst setup                      -357.8 ps       +4.8 ps
``axi_arvalid``                  -357.8 ps       +18.0 ps
``axi_wvalid``                   -143.8 ps       +13.0 ps
``axi_wdata[97]`` port buffer     north rows      spine, 25.4 fF
===============================  ==============  ==============

Partition clock pins
--------------------

The tree builder clustered the eight partition clock pins in pairs, so one
leaf drove two pins up to 63 um away. On ``top-r6``'s routed layout the pins
then arrived 64 ps apart, and ``u_agent7``'s pin saw a 257 ps edge at FF,
which raised the partition's hold requirement at its core-link inputs to
97 ps. ``clock_partitions.tcl`` replaces the builder's tree below its first
macro buffer by an H-tree along the spine's centre line (a trunk repeated
halfway to the die's centre, one branch to each pair of columns, a buffer
beside each pin) and restores the builder's mean pin arrival with two BUFx12
at the trunk's start. At the tree step:

::

   Partition clock pins: builder's arrivals 355.1 373.7 362.8 386.4 382.6 379.7 376.5 381.2 ps, mean 374.8 ps
   Partition clock pins: H-tree arrivals mean 369.4 ps, spread 1.0 ps, 2 chain buffers

The tree step's hold repair then inserted 8,717 buffers (11,576 with the
builder's macro tree on the same placement) and ended at +8.6 ps against its
10 ps margin, with setup at -35.2 ps.

Test-mode roots
---------------

``top-r6`` balanced the two roots in test mode with HB4xp67 delay cells at the
fast corner, and the reference root then clocked 285 ps late at SS (shift
hold -71.6 ps). The chain is now made of the tree's own BUFx12 and balanced at
the slow corner:

::

   Test mode: reference root 667.9 ps, core root 671.3 ps at slow, 397.2 and 404.6 ps at fast, 20 BUFx12_ASAP7_75t_L added

Global routing
--------------

Global routing ended with 132 overflowed gcells, 124 on M7, every one on a W
data or strobe net at the east partitions' inner edges (``top-r6``: 59). The
global router does not take these nets over the partitions: ``axi_wdata[90]``
runs 100 um west along the spine, up the channel on M3, east along the rows
north of the partition on M4 and down its east edge to the pin, about 340 um.
At global route the worst setup is -53.1 ps on that output (its BUFx2 drives
70.9 fF), and hold -3.8 ps.

Detailed routing ended with 0 violations after the eighth pass (12,509 after
the first, 1,755 after the second; ``top-r6``: 11,924 and 1,804), in about
45 minutes at 10 threads.

Sign-off of the base layout
---------------------------

The whole ``signoff run`` on the base variant (build/signoff/sorotin_cse,
41 minutes at 10 threads) against ``top-r6``'s:

============================  ===========================  ==========================
Item                          ``top-r6`` base              ``top-r7`` base
============================  ===========================  ==========================
setup, func, SS               -5.6 ps, 1 endpoint          -31.0 ps, 49 endpoints
output setup, func, SS        -339 ps, 11 endpoints        -55.9 ps, 1 endpoint
hold, func, FF                -12.4 ps, 5 endpoints        -1.3 ps, 2 endpoints
hold, shift, SS               -71.6 ps, 19 endpoints       -7.7 ps, 2 endpoints
slew, SS                      430 pins                     323 pins
capacitance                   4 pins                       none
clock pin slew, TT            60.39 ps, 1 pin              62.07 ps, 1 pin
routing and LVS               one M9 short                 clean
drop (no partition feed)      VDD 3.90%, VSS 4.34%         VDD 3.90%, VSS 4.34%
DRC                           passes                       passes
power                         223.7 mW                     223.5 mW
============================  ===========================  ==========================

The new setup misses start at ``axi_arready`` and end in ``u_axi``'s read
queue, whose registers sit on an early leaf of the top's register tree: the
capture clock arrives at 545.6 ps against the budgets' mean of 631.9 ps, so
the input's 500 ps budget loses 86 ps. The worst output is ``axi_wdata[90]``,
whose route runs around the partition. The slew misses are long nets in the
spine (worst ``u_broadcast/_2947_/Y``, 0.564 ns). The drop is unchanged, as
the base layout was drawn before ``grid_feed.tcl`` joined the grid step.

Own checks on the base layout
-----------------------------

Flat skew (``scripts/flat_skew.py``, build/flat_r7base) is 116.7 ps at SS
and 81.1 ps at FF, against 122.6 and 114.7 ps on ``top-r6``. The H-tree holds
each half's four partition clock pins within 2 ps, but the east half arrives
34 ps after the west: its branch net routes 22.3 fF against the west's
13.8 fF, around the crowded east end of the spine. The top's own registers
spread from 523.4 to 613.7 ps at SS, the earliest behind ``u_axi``'s gated
branches.

Routed ECO
----------

One round of ``eco.tcl`` (5 ps hold margin, buffer removal off after the
first attempt stopped on GRT-0703 when a removed buffer joined two routed
nets) repaired on the extracted layout:

::

   ECO: before, setup -55.73 ps at slow (50 endpoints below 0), hold -8.07 ps at fast (160 endpoints below 0, 555 under the margin), 323 slew and 0 capacitance violations
   ECO: round 1, 850 cells added and 166 resized in 3.1 min
   ECO: round 1, detailed route in 56.4 min, 3595 violations

The router stalled at 3,595 violations from its tenth pass to its 64th
(1,742 shorts, most on M2 and M4), spread along the spine's northern half
where ``u_merge``'s registers are densest. The ECO's layout is not usable, as
with ``top-r6``'s (1,317). The setup misses from ``axi_arready`` were not
repaired either (-44.3 ps after the round), since they come from the early
leaf clock, not from the path. A second ECO with the H-tree's west half
delayed by two BUFx12 (``eco_clock.tcl``: halves 7.8 ps apart on the
extracted layout, from 35.8 ps) was stopped with it, before its route.

The grid feed alone (variant ``feed``: ``eco.tcl`` with ``ECO_ROUNDS=0``,
which trims nothing here and adds ``grid_feed.tcl``) keeps the base layout's
routing.

The first version of the feed met two wires on the routed layout: its centre
strap reached ``u_agent4``'s inner edge, where ``spine_up_valid[4]`` comes in on
M7, and a widened strap met ``VDD_PLL`` beside the PLL. With the centre straps
ending 0.5 um past the pin straps and the PLL's region kept clear, the feed
variant's whole sign-off run (build/signoff_top_r7_feed, stopped after the
routed ``top-r8`` replaced it, before its DRC ended) found routing and LVS
clean and the drop at 1.57% on ``VDD`` and 1.48% on ``VSS``; the PLL's drop
plus bounce is 1.46%. Timing there was the base layout's within a few ps.
