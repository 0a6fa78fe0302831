Run 14: release build from an empty build folder
================================================

Run ``r14`` is one ``make signoff NUM_CORES=8`` in a clean clone of commit
4b62748 with an empty ``build/`` (a link to a cache folder of its own),
started at 07:51 and read while it ran. It is the first build of the flow
in which the top's hold delay cells are placed at global route from flat
timing (``runs/top_hold_grt.rst``) and in which flat timing counts the ports'
delays from sign-off's reference register.

Verdicts::

   synth-sorotin_cse      PASS     45 s
   build-cse_agent        PASS   4528 s
   views-cse_agent        PASS    176 s
   signoff-cse_agent_eco  PASS    622 s  SIGNOFF PASS cse_agent_eco: 30 passed
   floorplan-cse_agent    PASS      6 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      1 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     60 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     49 s  SCAN SHIFT PASS: 4 chains, 6381 flops
   build-sorotin_cse      PASS  13436 s
   views-sorotin_cse      PASS    223 s
   floorplan-sorotin_cse  PASS     10 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS (15.11% of 257,408 standard cells)
   scan-sorotin_cse       PASS   1944 s  SCAN SHIFT PASS: 36 chains, 58283 flops, 32.4 min
   four-state             PASS      0 s  XCHECK PASS

The top's ``signoff run signoff/sorotin_cse.toml -D variant=eco`` then
ended in SIGNOFF FAIL, 28 checks passed, failed: routing and record.
Routing failed only on the three pending rows of ``r13`` (M3 shorts and V3
cut spacing beside the PLL, a net on M8) under which nothing fails any more;
those rows are removed. The M8 net is gone because the ECO keeps detailed
routing to M2-M7 (floorplan check PASS). Record failed on the top's cell
area, 6,112.2 um2 against the recorded 5,983.3 (limit 120): ``r14`` carries
4,032 of the top's delay cells against ``r13``'s 2,786; ``runs/signoff.csv``
now holds ``r14``'s figures. Sign-off's slack, worst per corner (ps)::

   func   setup  +26.1 SS  +128.3 TT  +177.3 FF   hold +11.4 SS  +10.1 TT  +6.0 FF
   shift  setup +975.5 SS  +982.6 TT  +985.3 FF   hold +10.5 SS  +10.1 TT  +6.0 FF

DRC 0 violations in the windows the deck ran, IR drop 1.57%, power
223.7 mW, router violations 0. The steps after it::

   signoff-sorotin_cse    FAIL   2260 s  28 passed; failed: routing, record
   flat-timing            FAIL    264 s  hold -6.4 ps at FF func, 6 endpoints
   flat-skew              FAIL      1 s  skew 103.3 ps at SS over 100 ps
   pll-supply-drop        PASS      1 s  1.46% at most 2%

``make signoff`` ended in MAKE SIGNOFF FAIL: 3 of 18 steps failed. The flat
skew (``r13``: 84.8 ps) follows from the routed arrivals above.

Partition
---------

Built from synthesis in 75 minutes (``build-cse_agent`` 4,528 s), views in
176 s. ``signoff run signoff/cse_agent_eco.toml``: SIGNOFF PASS, 30 checks,
622 s. Floorplan, SLVT, skew (at most 40 ps at every corner) and scan
(4 chains, 6,381 flops) PASS.

Top: global route
-----------------

Synthesis 45 s. The global-route stage took 61 minutes (the trial on
``r13``'s tree took 47). Flat timing on the global route's parasitics, before
the delay cells:

=======  ======  ======  ==========  ===========
Mode     Corner  Check   Worst       Endpoints
=======  ======  ======  ==========  ===========
func     FF      hold    -27.7 ps    3,154
func     SS      hold    -30.4 ps    23
func     SS      setup   -64.0 ps    9
shift    FF      hold    -27.7 ps    281
shift    SS      hold    -30.4 ps    23
=======  ======  ======  ==========  ===========

The setup misses are estimates: ``scan_in[13]`` into
``u_agent3/u_unpacker/restore_line[19]``'s scan input (-64.0 ps) and
``core6_up_valid`` into ingress entries of ``u_agent6`` (-6.2 ps at most).
The stage placed delay cells at 2,809 pins (927 ``HB1xp67``, 992 ``HB2xp67``,
761 ``HB3xp67``, 121 ``HB4xp67``, 3 ``BUFx2``). Eight pins stayed short of the
margin: ``u_agentN/core_up_valid``, whose setup at global route (-6.2 to
+10.6 ps) leaves no room for a cell (``runs/agent_up_valid_hold.rst``).

Detailed routing of the base took 48 minutes and ended with 0 violations.

Top: routed ECO
---------------

Flat timing of the routed base (extracted), as the ECO read it:

=======  ======  ======  ==========  ===========
Mode     Corner  Check   Worst       Endpoints
=======  ======  ======  ==========  ===========
func     FF      hold    -22.2 ps    1,310
func     SS      setup   +9.8 ps     0
func     SS      hold    +8.5 ps     0
shift    FF      hold    -18.2 ps    6
shift    SS      hold    -26.0 ps    3
=======  ======  ======  ==========  ===========

The worst are the four east partitions' write pointers behind
``coreN_up_valid`` (-22.2 to -15.5 ps), then up-link data bits into
``u_agent2`` and ``u_agent3`` (-13.4 ps). The delay cells placed at global
route had met a 10 ps margin on the global route's parasitics; after
routing, 1,310 endpoints were below zero again.

Cause: the clock arrivals moved between the estimate and the routed layout.
Mean arrival of each level's registers at FF func, from flat timing's
arrival lists:

=============================  ==============  ==============
Registers                      Global route    Routed
=============================  ==============  ==============
top                            378.4 ps        341.5 ps
``u_agent0/1/4/5`` (west)      400.9-401.9 ps  360.5-365.2 ps
``u_agent2/3/6/7`` (east)      388.5-392.4 ps  372.6-376.5 ps
=============================  ==============  ==============

Relative to the top's registers, the west partitions stayed 19 to 24 ps
later, but the east partitions went from 10 to 14 ps later to 31 to 35 ps
later: every path from the top into an east partition lost about 20 ps of
hold. The partition H-tree's nets came out lighter than the global route's
estimate, and unevenly: extracted against estimated capacitance, the west
branch has 13.9 fF against 24.1, the east branch 24.8 against 26.3, the
four column nets 13.9, 8.5, 9.1 and 9.8 fF against 15.4 to 15.9. The tree
is balanced at global route on estimates that the detailed router does not
keep. This is the cause that the closure plan names first: the H-tree has
to be routed as it is drawn (on fixed layers, ahead of the signal nets), so
that the arrivals judged at global route are the routed ones.

The routed ECO (two rounds, 85.9 minutes) placed delay cells at 1,169
pins in round 1 (917 ``HB2xp67``, 216 ``HB1xp67``, 30 ``HB3xp67``, one
``HB4xp67``, three ``BUFx2``): 1,167 cells, 2,333 nets routed again, 0
router violations in 42.9 minutes (``r13``'s round 1 placed 2,702 cells
and stopped at 1,054). Round 2 placed 56 ``HB1xp67`` cells: 112 nets, 0
router violations, 37.4 minutes. The global route's stage had placed 2,809
cells, so this run carries 4,032 of the top's delay cells in all, against
2,786 in ``r13``. Flat timing after round 2, as the ECO read it:

=======  ======  ======  ==========  ===========
Mode     Corner  Check   Worst       Endpoints
=======  ======  ======  ==========  ===========
func     FF      hold    -6.4 ps     6
func     SS      setup   +7.1 ps     0
func     SS      hold    +11.4 ps    0
shift    FF      hold    +5.1 ps     0
shift    SS      hold    +10.5 ps    0
=======  ======  ======  ==========  ===========

The six misses are ``coreN_up_valid`` into ``u_agentN/u_ingress/write_pointer``
(-6.4 ps in ``u_agent6`` to -2.0 ps in ``u_agent5``), the eight pins that
neither stage could mend at the top. Commit bc407c0 mends them inside the
partition (``runs/agent_up_valid_hold.rst``): flat timing of this run's
routed top with that partition in every copy passed in both modes, setup
+8.0 ps at SS and hold +5.0 ps at FF, with the setup through
``u_agentN/core_up_valid`` at SS between 8.2 and 19.6 ps.
