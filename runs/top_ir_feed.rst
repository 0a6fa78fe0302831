Top drop at the partitions: cause and grid feed
===============================================

The whole sign-off of ``top-r6`` read 3.90% on ``VDD`` at ``u_agent2`` and
4.34% on ``VSS`` at ``u_agent7``, against 2%, while the top's own cells saw at
most 1.35%.

Cause
-----

Sign-off's solver holds a hardened partition as one node, tied by 1 mOhm to
the centre of each of its supply pin shapes. The partition's nine ``VDD``
straps (M6, 0.288 um by 113.6 um) all have their centres on the partition's
vertical centre line, so all of its current (36.40 mA for ``u_agent2``) enters
the grid at those nine points. The solver's own netlist shows it:

::

   R854139 ITermNode_M1_311328_239120 Node_M6_311328_239120 R=1.000000e-03
   R1923371 Node_M6_303728_239120 Node_M6_311328_239120 R=1.001672e+01
   R1923444 Node_M6_311328_239120 Node_M6_315728_239120 R=5.799151e+00
   R1923372 Node_M6_303728_239120 Node_M7_303728_239120 R=1.366667e+00
   I40549 ITermNode_M1_311328_239120 0 DC 3.640e-02

The M7 straps run every 12 um, but the partitions repeat every 125.856 um, so
each partition sees them at another phase. At ``u_agent2`` the nearest ``VDD``
landings are 7.6 um west and 4.4 um east of the centre, on M6 at 1.32 ohm/um.
Summed over the 18 paths into the nine centres, weighted by their current,
the 27.40 mV at ``u_agent2`` is made of:

=================================================  ==============
Part                                               drop
=================================================  ==============
M6 pin straps, landing to centre                   15.06 mV
V6 arrays at those landings (6 cuts, 1.37 ohm)      2.35 mV
M7 to M9 and the bump feed                         10.0 mV
=================================================  ==============

Along the busiest path (pin at y = 239.12 um, landing at x = 303.728 um), a
DC solution of the same netlist gives 18.37 mV on M6, 2.17 mV in V6,
4.36 mV along the 0.544 um M7 strap to its M8 crossing, 0.45 mV in V7, M8 and
V8, and 2.0 mV on the 1.6 um M9 strap from its V8 array to the bump's feed
points. ``VDD`` is worst at agents 0, 2, 4 and 6, where the nearest ``VDD``
strap is 4.1 to 4.4 um from the centre, and ``VSS`` at agents 1, 3, 5 and 7.

The earlier sweeps with ``ir_estimate.tcl`` (M1, M6, M7 or the vias without
resistance, 27.37 mV each) changed nothing, because the solver takes a layer's
``set_layer_rc`` value wherever there is one, and the platform's RC script
gives M1 to M7 and all vias one. Only M8 and M9 use the database's value. With
M6 at a thousandth of its resistance through ``set_layer_rc`` the estimate
reads 5.46 mV, with V6 25.26 mV and with M7 22.69 mV.

Change
------

``flow/sorotin_cse/grid_feed.tcl`` works on a database whose grid is drawn,
before or after routing, and adds supply straps and vias only:

* Two 0.544 um straps of each net on M7 beside each partition's centre line,
  0.1 um apart, each with V6 arrays on all nine pins of its net and V7 arrays
  on the M8 straps it crosses. An outer strap is left out where an existing
  strap is nearer than 0.1 um (4 of 32).
* M8 straps widened from 1.6 to 2.0 um (M8's widest wire) and M9 straps to
  3.2 um, always 1.0 um from another supply.
* A twin of each 1.6 um M8 strap, 3 um above it, with V7 and V8 arrays.

New M7 is 0.544 um wide, the widest in M7's width table, and at least 0.1 um
from other supply straps (the table asks 0.072 um). M8 stays within its 2.0 um
maximum, and wires over 1 um keep 1.0 um, as the kit's spacing table asks. In
``top-r6`` no signal runs on M7 within 2 um of a partition's centre line, and
M8 and M9 carry supplies only, so the stage also fits the routed layout. The
bump array and its feed points are unchanged.

A trial that also filled the M9 under each bump pad with the pad's net, and
fed the solver there, gained about 0.5 mV more (rows marked "plates" below).
It took the pad as 16 um across, about 0.45 of the 36 um bump pitch, which the
package has not confirmed, and was not adopted.

Results
-------

All on the trimmed ``top-r6`` layout (variant ``trim``), with the instance
power of the whole sign-off's power check and 25.48 mW a partition:

=================================================  =========  =========  ==========
Layout                                             ``VDD``    ``VSS``    PLL script
=================================================  =========  =========  ==========
``top-r6``, sign-off                               3.90%      4.34%      2.46%
``top-r6``, estimate                               3.91%      4.38%
centre straps only, estimate                       2.46%      2.74%
``grid_feed.tcl``, estimate                        1.58%      1.44%
``grid_feed.tcl``, sign-off                        1.56%      1.43%      1.25%
``grid_feed.tcl`` and plates, estimate             1.49%      1.38%
the same with plates, first version, sign-off      1.48%      1.38%      1.23%
=================================================  =========  =========  ==========

The sign-off of ``grid_feed.tcl`` ran the project's own configuration on the
changed layout (``-D variant=irfeedonly``):

::

   VDD  Worstcase IR drop: 1.09e-02 V  Percentage drop: 1.56 %  (u_agent3)
   VSS  Worstcase IR drop: 1.00e-02 V  Percentage drop: 1.43 %  (u_agent7)
   VDD_PLL  Worstcase IR drop: 4.42e-03 V  Percentage drop: 0.63 %
   fail pending/drop/VDD: nothing fails under the pending row sorotin_cse:ir:drop/VDD: remove the row

Without the M8 twins (centre straps, widened straps and plates) the estimate
read 1.94% and 1.86%, and sign-off 1.92% and 1.85%. ``VDD_PLL`` stays at 0.63%
and the PLL's ``VSS`` bounce falls from 12.81 to 4.36 mV (4.19 mV with the
plates). The first version of the plates placed two overlapping V8 arrays
where a plate met a widened M8 strap, which the solver counts as twice the
cuts.

The estimate takes about 2.5 minutes a net on one thread, the stage about half
a minute on the routed layout, the floorplan's grid step with the stage 2.6
minutes, and ``signoff run --only ir`` about 11 minutes with two threads
(activity, power and three nets).

Not checked
-----------

On the study copy, DRC, LVS and routing were not run, and no GDS was
written. The spacing of the new supply shapes was checked against the kit's
tables by a script of the study only, and the new V6, V7 and V8 arrays keep
the cut sizes and pitches of the grid's own arrays. The layout already holds
1,675 pairs of overlapping supply via arrays (pdngen places some V6 arrays
twice, identically); the stage adds none. The centre straps answer
the solver's model of a partition, which puts all of its current at its pins'
centres. In the partition the current is spread along the straps, so its real
drop is lower. The layout that these figures come from was a study copy of
``top-r6``; the stage itself is applied by ``eco.tcl`` and, for later runs, by
``pdn.tcl``, and ``runs/top_r7.rst`` gives the figures of the layout it made there.
