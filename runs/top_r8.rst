Top run 8: repair at global route
=================================

Run ``top-r8`` takes ``top-r7``'s clock tree database (``4_cts.odb``, flow of
commit e6bb673, whose grid has no feed yet) and repeats global and detailed
routing with the flow's repair at global route
turned on (``SKIP_INCREMENTAL_REPAIR = 0``), at a 5 ps hold margin, 10
threads. ``top-r7``'s routed ECO had made the same kind of repair after
detailed routing and could not route it (3,595 router violations in the
spine); made before detailed routing, the repair routes with the rest.

Global route
------------

::

   [INFO RSZ-0034] Found 169 slew violations.
   [INFO RSZ-0038] Inserted 116 buffers in 100 nets.
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 4 buffers.
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.

The stage took 11.8 minutes. Detailed routing ended with 0 violations after
seven passes (12,594, 1,732, 1,249, 26, 4, 4, 0), in 37.6 minutes.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the routed base
(build/signoff_r8_timing), against ``top-r7``'s whole run of its ``feed``
variant:

============================  ===========================  ==========================
Item                          ``top-r7`` feed              ``top-r8`` base
============================  ===========================  ==========================
setup, func, SS               -30.3 ps, 48 endpoints       -28.9 ps, 47 endpoints
output setup, func, SS        -53.9 ps, 1 endpoint         met
hold, func, FF                -1.0 ps, 2 endpoints         met
hold, shift, SS / TT / FF     -4.7 / -2.9 / -9.5 ps        -5.4 / -4.3 / -10.6 ps
slew, SS / TT / FF            316 / 6 / 1 pins             204 / 0 / 0 pins
============================  ===========================  ==========================

The variant ``feed`` of ``top-r8`` adds ``grid_feed.tcl``'s straps (the
version whose centre straps end 0.5 um past the pin straps, and whose wider
and twin straps keep clear of the PLL's region, after the first version met a
signal at ``u_agent4``'s inner edge and ``VDD_PLL`` on ``top-r7``). It is the
layout that the whole sign-off reads (build/signoff_top_r8_feed), with
routing, LVS and the static drop passing: ``VDD`` 1.57%, ``VSS`` 1.48%,
``VDD_PLL`` 0.63%. The extra straps move the extracted timing a little:

============================  ==========================  ==========================
Item                          ``top-r8`` base             ``top-r8`` feed
============================  ==========================  ==========================
setup, func, SS               -28.9 ps, 47 endpoints      -25.1 ps, 45 endpoints
output setup, func, SS        met                         -0.4 ps, 1 endpoint
hold, func, FF                met                         -0.7 ps, 23 endpoints
hold, shift, SS / TT / FF     -5.4 / -4.3 / -10.6 ps      -2.3 / -2.3 / -9.0 ps
slew, SS                      204 pins                    201 pins
============================  ==========================  ==========================

Own checks on the feed variant: flat timing reads setup -38.0 ps at SS
(73 endpoints) and hold -7.4 ps at FF (384 endpoints, core-link inputs into
the east partitions); flat skew is 115.7 ps at SS and 80.4 ps at FF, with the
east partitions' flops at a mean of about 621 ps against the west's 590 ps;
the PLL's supply drop plus bounce is 1.46%; SLVT share 15.36% of 252,776
cells; the floorplan and keep-out check passes.

Whole sign-off
--------------

``signoff run signoff/sorotin_cse.toml -D variant=r8feed --record`` (the
feed variant, build/signoff_top_r8_feed, 40 minutes at 8 threads) passed 26
checks: DRC, LVS, routing, IR, equivalence, rtl, gatesim, bench, coverage,
mutants, power (223.5 mW), crossings, structure, sdc, constrained,
exceptions, levels (the partition's own run passes), goals and the rest.
Slack and clocks were open on the rows above and the clock pin at 62.07 ps at
TT. The run ended in SIGNOFF FAIL because five pending rows no longer
matched (slew at TT and FF in both modes, which the repair cleared, and the
record row, whose figures this run wrote); with them removed, ``--only electrical,slack``
reads OPEN (build/signoff_top_r8_check).
