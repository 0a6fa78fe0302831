Top V5 marker at u_agent7: cause and abstract fix
=================================================

The sign-off of ``top-r10`` (feed variant) failed DRC on one marker where the
top's spine routes reach the inner edge of ``u_agent7``:

::

   fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (417.23, 99.76)
   <value>edge-pair: (417.216,99.744;417.24,99.744)|(417.24,99.776;417.216,99.776)</value>

The deck ran on 300 of the die's 1,500 windows, and this marker came from
window 209. The shapes below were read from sign-off's kept copy of the top
(``final.def`` and ``final.odb`` in /var/cache/sorotin-cse/top_r10_keep), from
the partition's routed DEF and GDS and its views in
/var/cache/sorotin-cse/rel_build/cse_agent, and from the window's GDS.

Cause
-----

The marker is two V5 cuts, 24 nm wide and 32 nm apart in y, on the M5 pin
``spine_up_data[35]`` of ``u_agent7`` (placed MX, inner edge at
y = 99.936 um). Both belong to one electrical net, since the top's
``spine_up_data[1827]`` ends on that pin. No power-grid via takes part.

Both cuts span x = 417.216 to 417.240 um.

================  =============  ==============================================================
y (um)            Drawn by       Net and via
================  =============  ==============================================================
99.712 to 99.744  the partition  ``spine_up_data[35]``, ``VIA56`` at local (37.932, 0.208)
99.776 to 99.808  the top        ``spine_up_data[1827]``, ``VIA56`` at (417.228, 99.792)
================  =============  ==============================================================

The partition's via joins its own route from ``output1009``, which arrives on
M6 at local y = 0.208, to the pin stub. The top's route comes down M7 to
99.792, runs east on M6 to 417.228 and drops onto the pin.

::

   partition:  - spine_up_data[35] ( PIN spine_up_data[35] ) ( output1009 Y )
                 + ROUTED M5 ( 37932 16 0 ) ( * 208 )
                 NEW M6 ( 32604 208 ) ( 37932 * )
                 NEW M5 ( 37932 208 ) VIA56
   top:        - spine_up_data\[1827\] ( u_merge/_12989_ B ) ( u_agent7 spine_up_data[35] )
                 + ROUTED M6 ( 417168 99792 ) ( 417228 * )
                 NEW M7 ( 417168 99792 ) ( * 100048 )
                 NEW M5 ( 417228 99792 ) VIA56

The abstract gives the pin as ``RECT 37.92 0 37.944 0.192`` on M5. The
partition's own via sits just past the end of that shape (local y 0.192 to
0.224), under its M6 wire ``RECT 32.581 0.192 37.955 0.224``, which the
abstract does carry. ``write_abstract_lef`` writes obstructions on the routing
and implant layers only, and ``views.tcl`` keeps M1 to M5 blocked whole and M6
exact, so the abstract holds no cut layer at all. The master as stored in the
top's ``final.odb`` has the same content (one whole-area box on each of M1 to
M5, 581 boxes on M6, none on any cut layer). The top's detailed router
therefore had no V5 shape of the partition. With the release abstract, the
router's pin access (run on the small design described under Fix) gives the
pin a valid via-up access point at (417.228, 99.792), exactly where the top's
via was put. Why the router took that access point rather than the planar one
from the north was not determined.

A search of the whole die for the top's V5 cuts (12,260 from ``final.def``)
within 33 nm of the partitions' V5 cuts (1,914 per instance, from the
partition's GDS) finds this pair and one more:

::

   top cut edge (211704,99776;211680,99776)  partition cut edge (211680,99744;211704,99744)  distance 32 nm
   top cut edge (417240,99776;417216,99776)  partition cut edge (417216,99744;417240,99744)  distance 32 nm

The second is the same case on ``u_agent5`` pin ``spine_up_data[252]`` (top
net ``spine_up_data[1532]``, via at (211.692, 99.792)). None of the 300 windows
that ran covers it, so a run over every window can be expected to report two
markers. This search is a distance query on V5 cuts only, not a DRC run. Nine
pins of the abstract have a partition V5 cut within 34 nm in x and y of their
M5 shape, 72 pins over the eight instances, and the top landed a via beside
two of them.

Fix
---

The change is made where the abstract is written, in
``flow/cse_agent/views.tcl``. After the M6 shapes are collected, every V5 cut
of the routed partition is read from the database (signal wires through the
wire decoder, special wires through their vias) and written under
``LAYER V5`` in the abstract's ``OBS``, next to the exact M6 shapes. The script
stops with FLW-963 when it finds no V5 cut. The top's router then keeps the
kit's V5 spacing (0.034 um in the technology LEF) from every cut of the
partition, and can still land a via on a pin where the spacing holds. Blocking
V5 over the whole partition was not chosen, because 381 of the top's V5 cuts
in ``top-r10`` lie inside partition outlines and all of those routes would
have to change.

The partition's typical-corner view session was run with the current and the
changed script in /var/cache/sorotin-cse/h_v5, on links to the release
partition's routed files. The current script gives an abstract byte for byte
equal to the release's ``cse_agent.lef``. The changed one adds only the V5
section:

::

   Wrote /var/cache/sorotin-cse/h_v5/views_patched/cse_agent.lef with 581 M6 and 1914 V5 obstruction shapes
   Abstract: 450 of 489 reserved M6 tracks free of obstruction (92.0%)
   VIEWS PASS: cse_agent, 11 views read back in 2 s

The 1,914 V5 boxes equal the V5 layer of the partition's GDS (their XOR is
empty), and they include ``RECT 37.920 0.192 37.944 0.224`` and
``RECT 84.096 0.192 84.120 0.224``. On a database with no routing (the
partition's ``2_3_floorplan_tapcell.odb``) the collection stops with
``[ERROR FLW-0963] no V5 cut found in the partition's routing``.

The router's view was then tested on a small design that holds one
``cse_agent`` placed as ``u_agent7`` (or ``u_agent5``) at its ``top-r10``
location, the top's track grid and one net from an M7 pin above the edge to
the pin, run through ``pin_access``, ``global_route`` and ``detailed_route``
at 4 threads. In one variant M5 north of the partition edge at that pin is
blocked, which leaves the router only the via access.

Before and after
----------------

==============================================  ======================  ======================
Figure                                          release abstract        with V5 obstructions
==============================================  ======================  ======================
V5 obstruction shapes in ``cse_agent.lef``      0                       1,914
V5 shapes in the router's region query          0                       1,914
via-up access, ``u_agent7`` pin at 99.792 um    yes                     no
via-up access, ``u_agent5`` pin at 99.792 um    yes                     no
planar (north) access points, each pin          3                       3
``u_agent7`` net, M5 blocked: via at 99.792 um  yes                     no
``u_agent7`` net, M5 blocked: violations        0                       1 (test blockage)
reserved M6 tracks free                         450 of 489              450 of 489
==============================================  ======================  ======================

With the release abstract and M5 north blocked, the router drew the same route
as ``top-r10`` (M7 down to 99.792, M6 east, ``VIA56`` at (417.228, 99.792)) and
reported no violation, since it could not see the cut 32 nm away. With the V5
obstructions it did not use that via and reported the one violation that the
test's blockage forces. Without the blockage both abstracts route the
``u_agent7`` net planar from the north with no violation. The routed tests ran
on ``u_agent7`` only, and ``u_agent5`` had the pin-access test.

Not checked
-----------

The top was not routed again with the new abstract (a full reroute takes over
an hour), so the effect on the top's routing, its runtime and the marker count
is not known, and sign-off has not run on such a layout. The spacing search
covered V5 only, and the 1,200 windows that the deck skipped may hold markers
of other rules. The global-route capacities of the small design were the same
with both abstracts, but the top's global-route hooks were not run with it.
The partition's view files on disk are dated after the top's sign-off. Of
the abstract, only the obstruction counts and the pin's shape were compared
with the master in the top's ``final.odb``, and of the GDS only the shapes at
the marker with the window's GDS.
