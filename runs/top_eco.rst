Top routed ECO
==============

The routed top leaves hold, slew and a few setup misses that the flow does not
repair before detailed routing. Sign-off of ``top-r5`` read hold at -39.9 ps at
FF in mode func on 376 endpoints, 392 pins over the 320 ps slew limit at SS,
and -9.7 ps of output setup:

::

   fail hold/func/FF: -0.039889 ns, u_merge/g_entry[5].data[214]$_DFF_P_/QN to u_merge/chain_data[929]$_DFF_P_/SI; 376 of 18760 endpoints miss
   fail slew/func/SS: 392 pins over; worst hold10426/A 1.095 ns (at most 0.32)
   fail output_setup/func/SS: -0.009654 ns, u_axi/w_strobe_q$_SDFF_PN0_/QN to axi_wstrb[0]; 13 of 2573 endpoints miss

``flow/sorotin_cse/eco.tcl`` repairs them on the routed database. It runs as the
flow variant ``eco`` and reads ``6_final.odb``, ``6_final.spef`` and ``6_1_fill.sdc``
of the base variant beside it, with the flow constraints (``TOP_SDC``) and both
corners. The extracted parasitics are annotated over placement estimates, so
that every untouched net keeps its extracted values and every net that a
repair changes is estimated from its placement. A round then repairs slew and
capacitance (``repair_design``, 10% margins), setup (``repair_timing -setup``,
5 ps) and hold at the fast corner (``repair_timing -hold``, 20 ps), and puts a
``HB1xp67_ASAP7_75t_L`` delay cell in front of any endpoint still below zero
where setup allows it. The new and resized cells are legalized with every
other cell locked, the wires of every net whose pins or cells changed are
destroyed, and those nets are routed again by an incremental global route and
the detailed router. Fillers and supplies are restored, the layout is extracted
in a session of its own and timed again. A second round follows while any
violation remains (``ECO_ROUNDS`` sets the limit, 2 by default). The stage
prints its progress and a table of the rounds on lines that begin with ``ECO:``,
trims M9 supply straps that meet end to end (``grid_trim.tcl``), and writes
``6_1_fill.odb`` and the constraints, from which ``do-6_report do-gds`` make
``6_final.*``.

The hold margin was 10 ps in the first trials below and is now 20 ps, because
flat timing read hold into a partition 16 ps worse than timing through its view
(``top-r6``, ``core7_up_valid``, -28.4 against -12.4 ps).

Trial on top-r5
---------------

The trial ran on a copy of ``top-r5``'s routed results with the views that
``top-r5`` was built from, the constraints of that run (they still cut hold from
the test clock to D inputs) and 4 threads. The stage's own timing at the start
agrees with sign-off to 0.1 ps on hold and 2 slew pins. Its setup reads
-272.6 ps on ``axi_rdata[186]`` into ``u_axi/read_data[186]``, an input that the
functional sign-off reports at -298 ps.

With a 10 ps hold margin the first round made these changes in 1.4 minutes:

==================================================  ====================================
Repair                                              Cells
==================================================  ====================================
Slew and capacitance, 358 pins with the 10% margin  336 buffers in 239 nets, 185 resized
Setup, 2 endpoints                                  2 threshold-voltage swaps
Hold, 2,572 endpoints under 10 ps                   3,667 ``BUFx2_ASAP7_75t_R``
==================================================  ====================================

One endpoint stays below zero, ``u_agent7/core_up_valid`` (hold -7.9 ps at
fast, setup +24.7 ps at slow), and a delay cell there fails setup. The 4,190
new and resized cells were legalized in 6 seconds and 8,171 nets lost their
wires. The incremental global route took 0.6 minutes. The detailed router then
took most of the round:

==========================  =======  ===========  ===================
Step of the detailed route  Minutes  CPU minutes  Violations after it
==========================  =======  ===========  ===================
Pin access                  3.0      12
Pass 0                      24.5     94           7,231
Pass 1                      22.1     85           437
Pass 2                      5.0      16           358
Pass 3, stopped at 70%                            161
==========================  =======  ===========  ===================

The round was stopped 60 minutes after it began, in pass 3, so this trial has
no routed figures. Passes 0 and 1 visit every routing window of the die
however few nets changed, and cost about as much as the first pass of the full
route of ``top-r5`` (100 CPU minutes). At 4 threads a round therefore takes
about 75 minutes. At 12 threads it should take about 35, most of it in the
same two passes.

With the 20 ps margin the same repairs, timed before routing with the changed
nets estimated, give the following (the round was stopped before its detailed
route):

=====================================  ==========  ===================
Figure                                 Base        After repair, 20 ps
=====================================  ==========  ===================
Worst setup at slow                    -272.61 ps  +10.55 ps
Setup endpoints below 0, both corners  25          0
Worst hold at fast                     -39.89 ps   -8.29 ps
Hold endpoints below 0, both corners   993         1
Hold endpoints under 20 ps at fast     7,496       3
Slew violations                        390         2
Capacitance violations                 1           1
Cells added                                        10,989
Nets routed again                                  21,780
=====================================  ==========  ===================

The capacitance violation is ``u_pll/clk_out`` (25.1 fF against 20 fF), a clock
net that ``repair_design`` leaves alone. From ``top-r6`` on, the root
multiplexer stays at the PLL's corridor and the pin drives 1.5 fF.

Repairs on top-r6
-----------------

On a copy of ``top-r6``'s routed results with its own constraints and views,
the repairs give the following before routing (again stopped there):

==================================  ==========  ===================
Figure                              Base        After repair, 20 ps
==================================  ==========  ===================
Worst setup at slow                 -332.98 ps  -37.34 ps
Setup endpoints below 0             13          2
Worst hold at fast                  -14.34 ps   -14.79 ps
Hold endpoints below 0              25          2
Hold endpoints under 20 ps at fast  6,368       7
Slew violations                     430         0
Capacitance violations              4           0
Cells added                                     6,932
Nets routed again                               13,903
==================================  ==========  ===================

The base setup misses are eleven ``axi_wdata`` outputs (-333 to -19 ps), the
W data clock gate's enable (-5.6 ps) and ``u_agent1/core_up_valid`` (-5.0 ps).
After repair two clock gate enables in ``u_axi`` remain. The worst comes from
``axi_wready``, and its gate's clock pin sees the clock about 230 ps before the
mean register arrival that the 500 ps input budget counts from:

::

   u_axi/u_w_data_gate/u_cell/ENA (ICGx1_ASAP7_75t_R) 1300.81 1338.15  -37.34 (VIOLATED)
   u_axi/u_skid_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)   1324.14 1332.01   -7.87 (VIOLATED)

The first of them read -5.6 ps before hold repair, and setup repair had brought
it to +6.3 ps. The two hold misses left are ``u_agent7/core_up_valid`` and
``u_agent4/core_up_valid`` (-14.3 and -8.7 ps), where no delay cell fits
without a setup miss.

Routed round on top-r6
----------------------

``make top-eco`` ran one round (``ECO_ROUNDS=1``) on ``top-r6`` at 8 threads.
The first attempt stopped after 40 minutes, in the router's third pass, on a
pin of a net that the round had not touched::

   [ERROR DRT-1231] Pin u_merge/g_entry\[0\].data\[10\]$_DFF_P_/SI does not have access point

The stage now routes that cell's nets afresh and runs the router again. The
second attempt passed the same point, but the router stopped improving at
1,317 violations (641 shorts, 412 pin-access, 247 spacing, mostly on M2),
nearly all of them between x = 375 and 475 um in the spine, where the round
had put most of its 6,932 new cells beside ``u_axi`` and ``u_merge``. The round
took 78.5 minutes:

==================================  ========  ========
Figure (the stage's own timing)     base      round 1
==================================  ========  ========
worst setup at slow (ps)            -332.98   -147.15
setup endpoints below 0             13        13
worst hold at fast (ps)             -14.34    -15.01
hold endpoints below 0              25        4
hold endpoints under 20 ps          6,368     253
slew violations                     430       43
capacitance violations              4         0
cells added                         0         6,932
nets routed again                   0         13,903
router violations                   0         1,317
==================================  ========  ========

With 1,317 router violations the ECO's layout cannot be signed off, so the
base layout stays the one that ``signoff/sorotin_cse.toml`` and ``make
signoff`` judge (``TOP_VARIANT=base``). The W data outputs over the partitions
still miss setup after the round: their fix belongs in placement (port
buffers beside the pins' channel, a stronger driver) rather than in a routed
ECO. The 20 ps hold margin more than doubled the cells of a 10 ps margin in
the most crowded part of the spine. A next attempt should repair hold to 10 ps
with the crowded region's cells spread first, and fix the W outputs before
routing.

One whole round on the partition
--------------------------------

To see a whole round through extraction, the final table, the written results
and ``do-6_report do-gds`` within an hour, the same script ran one round on a
copy of the partition's routed run 2, with the partition's configuration and
flow constraints and the 10 ps margin. The round took 31 minutes and the
detailed router left no violation:

==================================  =========  =========
Figure                              Base       Round 1
==================================  =========  =========
Worst setup at slow                 +10.77 ps  +10.79 ps
Worst hold at fast                  -0.35 ps   +6.59 ps
Hold endpoints under 10 ps at fast  269        34
Cells added                                    318
Nets routed again                              635
Router violations                              0
==================================  =========  =========

``do-6_report do-gds`` then wrote ``6_final.odb``, ``.spef``, ``.v``, ``.def`` and
``.gds`` in 2 minutes, and the final report read +10.79 ps of setup and
+6.19 ps of hold (it reads the SPEF once for both corners). The 34 endpoints
under the margin are hold buffers whose routed wires came out lighter than
their placement estimates. The second round would take them up.

Commands
--------

From the project's root, on a routed base variant in ``build/sorotin_cse``:

::

   orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/sorotin_cse/config.mk \
     WORK_HOME=$PWD/build/sorotin_cse FLOW_VARIANT=eco NUM_CORES=12"
   $orfs run RUN_SCRIPT=$PWD/flow/sorotin_cse/eco.tcl RUN_LOG_NAME_STEM=6_eco
   $orfs do-6_report do-gds
   grep ECO: build/sorotin_cse/logs/asap7/sorotin_cse/eco/6_eco.log

Add ``ECO_ROUNDS=1`` to stop after one round. The results are in
``build/sorotin_cse/results/asap7/sorotin_cse/eco``.

Not done
--------

The one routed round on the top (``top-r6``) left 1,317 router violations, so
no ECO layout of the top has a GDS or a sign-off run. The strap trim ran at
the end of that round and trimmed the one VSS strap on M9. The after-repair figures
above rest on placement estimates for the changed nets. The ECO's own timing
uses the flow constraints with ``scan_en`` and ``test_mode`` free, not sign-off's
modes.
