Run 13: hold from flat timing alone
===================================

Run ``r13`` is one ``make signoff`` in the working build: the global-route
stage at commit 786f561 (its repair mends setup alone) and the routed ECO at
commit 90a5393 (two rounds, 10 ps more margin on paths from the top's input
ports). The two commits differ only in the ECO and flat-timing scripts, which
no stage before the ECO reads. The partition's stages were current by their
content stamps and were not run again (its layout is ``agent-r12``'s, rebuilt
byte for byte three times); its views were written again, since the view
scripts and the abstract's V5 cuts had changed, and so the top was built from
synthesis. The run is not from an empty ``build/``. It ended in ``MAKE
SIGNOFF FAIL: 2 of 18 steps failed`` after 4 hours 25 minutes.

Verdicts
--------

::

   build-cse_agent        PASS      2 s
   synth-sorotin_cse      PASS     40 s
   views-cse_agent        PASS    164 s
   signoff-cse_agent_eco  PASS    547 s  SIGNOFF PASS cse_agent_eco: 30 passed
   floorplan-cse_agent    PASS      7 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      0 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     64 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     46 s  SCAN SHIFT PASS: 4 chains, 6381 flops
   build-sorotin_cse      PASS  13411 s
   views-sorotin_cse      PASS    191 s
   floorplan-sorotin_cse  FAIL      8 s  FLOORPLAN FAIL: 1 problems (spine_up_data[1095] uses M8)
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS (15.21% of 255,731 cells)
   scan-sorotin_cse       PASS   1006 s  SCAN SHIFT PASS: 36 chains, 58283 flops, 16.8 min
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    FAIL   1642 s  SIGNOFF FAIL sorotin_cse: 28 passed; failed: routing, slack
   flat-timing            PASS    311 s  FLAT TIMING PASS: no negative slack in func shift at slow fast
   flat-skew              PASS      2 s  FLAT SKEW PASS: clk_core skew at most 84.8 ps against 100 ps
   pll-supply-drop        PASS      1 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The top's ``slack`` failed only on the four pending hold rows of
``top-r12`` eco, under which nothing fails any more. ``routing`` failed on
seven markers in the tiles that it reads (five M3 shorts against the
obstruction at x = 42 um beside the PLL, on ``pll_mult[2]``,
``pll_mult[5]`` and three nets of the ECO's cells there, and two V3 cut
spacings) and on ``spine_up_data[1095]``, which the ECO routed on M8.

Global route without hold repair
--------------------------------

The repair at global route mended setup alone (35 endpoints, to +3.9 ps in
its own session), and the stage took 10 minutes where ``top-r12``'s took 18,
of which 8 had gone to hold repair (1,206 buffers). Detailed routing of the
base ended with no violation. The column balance left the partition clock
pins of columns 2 and 3 13.5 and 11.6 ps before the latest.

Routed ECO
----------

==========================  ==============  ==============  ==============
Flat figure                 base            round 1         round 2
==========================  ==============  ==============  ==============
func, SS, setup             +3.7 ps         +3.3 ps         +3.3 ps
func, FF, hold              -27.4 ps (1132) +0.9 ps         +4.2 ps
func, SS, hold              -27.2 ps (3)    +13.4 ps        +13.5 ps
shift, FF, hold             -27.4 ps (264)  -9.3 ps (1)     +4.2 ps
shift, SS, hold             -37.8 ps (15)   -10.0 ps (2)    +13.5 ps
delay cells                                 2,702           84
router violations           0               1,054           1,061
minutes                                     77.9            52.3
==========================  ==============  ==============  ==============

Flat setup at SS is met: the 36 endpoints behind ``core1_up_valid`` and
``core5_up_valid`` of ``top-r12`` (-13.3 ps) now have +3.3 ps, since no hold
buffer stands before the west partitions' ingress. Round 1 gave 2,706 pins a
cell (1,072 HB1, 846 HB2, 725 HB3, 55 HB4, 4 BUFx2; 8 short of the margin).
Its detailed route (69 minutes, 5,342 nets) stalled at 1,054 violations
(472 shorts, 283 end-of-line keep-outs, 220 spacings; M2 to M4), most of them
between x = 380 and 480 um and y = 120 and 170 um, the crowded east end of
the spine where 554 of the cells went into ``u_merge``. Round 2 mended the
two shift misses and left 1,061. Sign-off's routing check reads a sample of
tiles and saw seven of them; its DRC deck ran on 300 of 1,500 windows and
saw none. The router's own count is the one that stands: this layout is not
clean. The flow now places the delay cells at global route instead, where
detailed routing lays them out with every other net (``runs/top_hold_grt.rst``).

Sign-off of the top
-------------------

=================  ===========  ===========  ===========
Figure             SS           TT           FF
=================  ===========  ===========  ===========
setup, func        +15.2 ps     +119.9 ps    +174.7 ps
hold, func         +13.5 ps     +9.7 ps      +4.2 ps
setup, shift       +975.8 ps    +982.8 ps    +985.5 ps
hold, shift        +13.5 ps     +9.7 ps      +4.2 ps
=================  ===========  ===========  ===========

Setup and hold are met at every corner and mode, TNS 0. Flat skew 84.8 ps,
clock-pin slew 33.4 ps at TT, power 223.8 mW, static drop 1.57%, PLL drop
1.46%, slew and capacitance met, DRC clean in the deck's windows.

The ports' reference register
-----------------------------

The ECO's extra margin for port paths came from ``top-r12`` eco, where
sign-off read ``axi_rlast`` into ``u_axi/r_last_q`` at -0.07 ps and flat
timing at +8.0 ps. The cause was traced in this session: the constraints
count each port's delay from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off helper). Sign-off reads the top with
the partitions as blocks and leaves blocks out of the mean, so it took
``u_merge/entry_full[5]`` (343.3 ps at FF). Flat timing saw every register
of both levels and took ``u_agent5/u_egress/skid_data[16]`` (351.4 ps), so
every port path read 8.1 ps better in hold there. Flat timing now leaves the
partitions' registers out of that choice; on ``top-r12`` eco it then took
sign-off's register and read ``axi_rlast`` at -0.06 ps. The same check on
this run's layout is in the section below.

Flat timing with sign-off's reference register
----------------------------------------------

``scripts/flat_timing.py`` of commit 84c9576 on this run's layout (the
ports' reference register taken among the top's own registers, as sign-off
takes it):

=======  ======  ======  ==============  ===========
Mode     Corner  Check   Worst           Endpoints
=======  ======  ======  ==============  ===========
func     SS      setup   +13.0 ps        0
func     FF      hold    -4.8 ps         8
func     SS      hold    +13.5 ps        0
shift    FF      hold    +4.2 ps         0
shift    SS      hold    +13.5 ps        0
=======  ======  ======  ==============  ===========

The eight misses are ``coreN_up_valid`` into ``u_agentN/u_ingress/write_pointer``
(-4.8 ps at ``u_agent3`` to -0.4 ps at ``u_agent5``). The ECO could not mend
them at the partition's pin: the setup path through the same pin, into the
ingress entries' enables, had too little slack for a delay cell, and the
10 ps of margin on port paths then went unmet there. The partition's
registers are clocked 17.6 to 29.6 ps after the top's mean (flat skew
check), so a port path into a partition needs that much more hold than the
partition's own budget gives it; the delay belongs on the write pointer's
path inside the partition. Sign-off, which reads the partition's Liberty
view, passes these paths.
