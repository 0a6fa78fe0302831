Run 19: the top's ECO again, with the branch registers buffered
==============================================================

Run ``r19`` is ``make signoff NUM_CORES=8 AGENT_CORES=8 TOP_CORES=13`` in
``r18``'s clone (``runs/top_r18.rst``), moved to commit 6566db6, on
``r18``'s kept build, started at 18:52. 6566db6 differs from 82c6fd7 in
the top's ECO script (``flow/sorotin_cse/eco.tcl``) alone, among the
build's inputs (and in the top's floorplan check, which no stage reads).
By their content stamps, every stage of the partition and the top's stages
up to the routed base had the same inputs at both commits and stayed as
``r18`` built them from an empty ``build/``; the make redid the top's
ECO, its views and every sign-off step. The layout is therefore not one
commit's build from an empty ``build/``: its stages up to the routed base
are ``r18``'s at 82c6fd7, the rest is 6566db6's.

Routed ECO
----------

The ECO's start is ``r18``'s to the trim (same base, same flat timing, 2
cells swapped to RVT, flat skew 67.7 ps at SS). In round 1 it then
buffered the six registers on branch nets of the clock tree
(``clk_branch_buf_0`` to ``_5``, ``BUFx4_ASAP7_75t_L``): data[66] of
``u_merge`` entries 2, 3, 5 and 8, data[88] of entry 5, and
``u_axi/skid_last``. Round 1 placed the same 134 delay cells as ``r18``'s
(its hold needs come from the base's flat timing), 140 cells in all, and
routed the whole top again in 28.6 minutes to 0 violations. Its flat
timing then read hold -9.0 ps at FF on 3 endpoints, in both modes: the
buffered registers are now clocked later, as their siblings are. Round 2
placed 92 delay cells (84 ``HB1xp67``, 7 ``HB2xp67``, 1 ``HB3xp67``;
``r18``: 38) and routed again in 29.6 minutes to 0 violations. The ECO
took 85.8 minutes.

Flat timing of each round's extraction, as the ECO read it (worst, ps):

=======  ======  ======  =======  ========  ========
Mode     Corner  Check   Trim     Round 1   Round 2
=======  ======  ======  =======  ========  ========
func     FF      hold    -2.7     -9.0      +5.3
func     SS      setup   +10.6    +12.9     +12.4
func     SS      hold    +6.3     +12.5     +14.6
shift    FF      hold    -16.1    -9.0      +5.3
shift    SS      hold    -26.1    +6.1      +14.6
=======  ======  ======  =======  ========  ========

Verdicts
--------

The make ended at 20:49 in ``MAKE SIGNOFF PASS: 18 steps``, 1 hour 57
minutes after it started. Its verdicts (``build/signoff/verdicts.txt``)::

   build-cse_agent        PASS      2 s  make[1]: Nothing to be done for 'agent-eco'.
   synth-sorotin_cse      PASS      2 s  make[1]: Nothing to be done for 'top-synth'.
   views-cse_agent        PASS      1 s  make[1]: Nothing to be done for 'agent-views'.
   floorplan-cse_agent    PASS      7 s  FLOORPLAN CHECK PASS
   slvt-cse_agent         PASS      0 s  SLVT_SHARE PASS
   skew-cse_agent         PASS     54 s  CLOCK SKEW PASS: at most 40 ps at every corner
   scan-cse_agent         PASS     51 s  SCAN SHIFT PASS: 4 chains, 6381 flops, pattern of 1852 bits through each, 0.8 min
   signoff-cse_agent_eco  PASS    544 s  SIGNOFF PASS cse_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build-sorotin_cse      PASS   5425 s  stamps: sorotin_cse: stamped base/synth, ..., base/final, eco/eco (command ended with 0)
   views-sorotin_cse      PASS    164 s  stamps: sorotin_cse: stamped base/synth, ..., eco/eco, views (command ended with 0)
   floorplan-sorotin_cse  PASS      8 s  FLOORPLAN PASS
   slvt-both-levels       PASS      1 s  SLVT_SHARE PASS
   scan-sorotin_cse       PASS    797 s  SCAN SHIFT PASS: 36 chains, 58283 flops, pattern of 2600 bits through each, 13.3 min
   four-state             PASS      1 s  XCHECK PASS
   signoff-sorotin_cse    PASS   1160 s  SIGNOFF PASS sorotin_cse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing            PASS    239 s  FLAT TIMING PASS: sorotin_cse, no negative slack in func shift at slow fast
   flat-skew              PASS      1 s  FLAT SKEW PASS: sorotin_cse, clk_core skew at most 70.3 ps against 100 ps
   pll-supply-drop        PASS      0 s  PLL SUPPLY DROP PASS: 1.46% at most 2%

The top's clocks check passed 13 of 13 items; its worst clock-pin slew is
32.4 ps (``r18``: 88.5). The top's figures from its sign-off (ps):

=======  ======  =======  =======
Mode     Corner  Setup    Hold
=======  ======  =======  =======
func     SS      +12.4    +19.2
func     TT      +118.8   +10.2
func     FF      +173.5   +5.3
shift    SS      +971.7   +19.2
shift    TT      +978.9   +10.2
shift    FF      +982.0   +5.3
=======  ======  =======  =======

TNS 0 in every mode and corner; router violations 0; the electrical check
(Liberty's slew, capacitance and fanout) 13 of 13. Cell area 5,889.0 um2,
wire 722,674 um, power 223.7 mW, port skew 34.3 ps. Flat skew from
``u_pll/clk_out`` over the 58,103 flops of both levels: 70.3 ps at SS,
54.5 ps at FF. Flat timing: setup +12.4 ps at SS func, hold +5.3 ps at FF
in both modes. The top's floorplan check of commit e9b88ca, run by hand on
the final database, passes, the keep-out's obstruction edges included.

What follows
------------

- The layout signs off at both levels, but is not one commit's build from
  an empty ``build/``: a make from empty at 6566db6 or later would take
  about 4.5 hours at these thread counts (``r18``: 4 hours 28 minutes).
- ``signoff run --release`` in the same clone at 6566db6, each level with
  its own ``--out``, after the make: SIGNOFF PASS on the partition
  (``signoff/cse_agent_eco.toml``, 30 checks) and on the top
  (``signoff/sorotin_cse.toml -D variant=eco``, 30 checks, about 38
  minutes).
