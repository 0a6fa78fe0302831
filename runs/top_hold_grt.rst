Top hold cells at global route, from flat timing
================================================

Cause
-----

Until ``top-r12`` the top's hold was repaired twice before the routed ECO:
after the clock tree on placement estimates, and at global route by the
flow's own repair. Both run in one session with the slow and fast corners
loaded, which mixes the corners' clock latencies, and both read the
partitions through their Liberty views. On ``top-r12`` the global-route
repair found 953 hold endpoints and added 1,206 buffers, two of which, on
``core1_up_valid`` and ``core5_up_valid``, cost the west partitions' ingress
13.3 ps of flat setup at SS (36 endpoints), which the partition's Liberty
view reads about 20 ps better.

Run ``r13`` left hold out of the global-route repair, and the routed ECO
mended it from flat timing. Flat setup was then met (+3.3 ps) and sign-off
met setup and hold at every corner and mode, but the ECO had to place 2,702
cells on the routed layout, 554 of them in ``u_merge`` at the crowded east
end of the spine, and its detailed route stalled at 1,054 violations there
(``runs/top_r13.rst``).

Fix
---

The global-route stage now places the delay cells itself, before detailed
routing (``flow/sorotin_cse/global_route_post.tcl``): it writes the top's
netlist and the global route's parasitics (``estimate_parasitics
-global_routing -spef_file``), runs ``scripts/flat_timing.py`` on them with
the partition's final netlist and parasitics, gives each pin under the 6 ps
margin its delay cell within the pin's flat setup slack (the procedure of the
routed ECO, now in ``flow/sorotin_cse/flat_hold.tcl`` for both stages),
legalizes, and routes the changed nets incrementally. Detailed routing then
lays the cells out with every other net, and the routed ECO mends what the
extracted layout still shows. The partition's final netlist and parasitics
come from its views (``ECO_AGENT_NETLIST`` and ``ECO_AGENT_SPEF`` in the
top's configuration).

Trial on ``r13``'s tree
-----------------------

The global-route stage was run alone in a scratch folder from ``r13``'s
``4_cts.odb`` (the flow of commit a585b6f, 4 threads):

- the flat sessions read the global route's parasitics without a missing net
  (4,013 unannotated drivers, none of them loaded);
- flat figures before the cells: hold at FF func -28.7 ps on 2,051
  endpoints, at SS shift -27.8 ps on 7; setup at SS func -99.9 ps on 3
  endpoints, the scan inputs of ``u_agent3`` from ``scan_in[13]`` to
  ``scan_in[15]``, which the extracted base of ``r13`` met;
- 2,670 pins got a cell (1,253 HB1, 1,143 HB2, 238 HB3, 28 HB4, one
  BUFx2), 8 short of the margin; legalization moved cells by 1.6 um at most,
  and the incremental route left no overflow;
- the stage took 47 minutes, where ``r13``'s took 10. Choosing the cells
  took 26 minutes (0.6 s a pin, against 0.06 s in the routed ECO), since
  each trial cell's new nets are estimated on global routes.

Detailed routing of that layout (the same scratch folder, 6 threads) ended
with no violation after 56 minutes: 12,547, 1,872, 1,430, 45, 1 and 0
violations after iterations 0 to 5, where ``r13``'s base went 12,621,
1,760, 1,308, 44, 4 and 0 in about 50 minutes. The 2,670 cells placed
before detailed routing routed clean, where 2,702 placed after it left 1,054.

Not yet done
------------

No run has built the top end to end with this stage: the extracted timing
after routing, the routed ECO's residue and sign-off of such a layout are
not known yet. The trial ran outside ``make``, so its figures are not a
build's.
