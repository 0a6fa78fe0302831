Top run 6: pins, clock roots and the routed ECO
===============================================

Run ``top-r6`` (commit 4dc6383) rebuilds the top from synthesis to routing on
the partition's ECO views, at 10 threads, with three changes found on
``top-r5``'s sign-off.

Memory port inputs
------------------

Half of the R inputs sat over the south-east partition. The router reached
the spine from them around the partition, under its south edge and up the
channel, some 340 um of wire that the port's BUFx2 driver charged unbuffered:

::

   61.5209    0.4919    0.4177    1.5164 ^ axi_rdata[186] (in)
                                   -0.2981   slack (VIOLATED)

Every input and the handshake, address and response outputs now enter in the
spine's span. Only the W data and strobe outputs (288 pins) sit over the two
east partitions, where their own port buffers drive the long wire. Setup at
SS went from -298 ps on 13 R inputs to -5.6 ps on one clock gate enable
(``u_axi/u_w_data_gate``, from ``axi_wready``). The W outputs over the
partitions then missed output setup by up to 339 ps, because placement put
their port buffers in the rows north of the partitions and the spine's
inverter drove 61.7 fF to them. The routed ECO repairs these.

Root multiplexers
-----------------

The tree builder treats a multiplexer on a clock net as a clock gate and moves
it to the centre of its sinks. In ``top-r5`` the core root multiplexer went
from the PLL corridor to x = 267 um, and ``u_pll/clk_out`` drove 25.1 fF
(limit 20 fF). ``cts_pre.tcl`` now locks both root multiplexers, and the
builder's net repair buffers the trunk from the corridor: the PLL's output
load is 1.5 fF.

Test-mode roots
---------------

In test mode both roots carry ``test_clk``. The reference root's registers
were clocked 274 ps before the core root's at FF, and shift hold on the D
inputs between them missed by 382 ps. ``cts_post.tcl`` measures the mean
test clock arrival at each root and puts delay cells in front of the
reference multiplexer's test input:

::

   Test mode at fast: reference root 129.3 ps, core root 403.0 ps, 0 HB4xp67_ASAP7_75t_R added
   Test mode at fast: reference root 173.5 ps, core root 403.3 ps, 1 HB4xp67_ASAP7_75t_R added
   Test mode at fast: reference root 409.0 ps, core root 403.3 ps, 7 HB4xp67_ASAP7_75t_R added

The flow SDC no longer cuts shift hold on D inputs, so the flow repairs the
paths between the roots. The tree step's hold repair then inserted 11,062
buffers (1,358 in ``top-r5``), left -13.8 ps, and setup read -32.8 ps on the
same clock gate enable. Global routing ended with 59 overflowed gcells (55 on
M7), and the detailed router cleared all of them (0 violations after the
seventh pass, as in ``top-r5``).

Sign-off of the base layout
---------------------------

Subsets of ``signoff run`` on the routed base variant:

============================  ===========================  ==========================
Item                          ``top-r5``                   ``top-r6`` base
============================  ===========================  ==========================
setup, func, SS               -298 ps, 13 endpoints         -5.6 ps, 1 endpoint
output setup, func, SS        -9.7 ps, 13 endpoints         -339 ps, 11 endpoints
hold, func, FF                -39.9 ps, 376 endpoints       -12.4 ps, 5 endpoints
hold, shift, SS               -382 ps, 57 endpoints         -71.6 ps, 19 endpoints
slew, SS                      392 pins                      430 pins
``u_pll/clk_out`` load        25.1 fF                       1.5 fF (passes)
power                         did not run                   223.7 mW
drop                          not judged                    VDD 3.90%, VSS 4.34%
routing                       1 short on M8                 1 short on M9
============================  ===========================  ==========================

The M9 short is the PLL's ``VSS`` extension meeting a ``VDD`` strap end to
end at (40.1, 108.1) um, as on M8 before. ``pdn.tcl`` now stops the M9
extension 2 um short too, and ``grid_trim.tcl`` trims it in the ECO. The ECO
stage with no repair round (``ECO_ROUNDS=0``, variant ``trim``) applied only
that trim to ``top-r6``, and ``signoff run --only placement,grid,routing,lvs,macros
-D variant=trim`` then found no short (build/signoff_top_r6_trim).

Drop at the partitions
----------------------

The drop is worst at the partitions' own supply nodes (27.3 mV at
``u_agent2``), while the top's cells see at most 9.4 mV (1.35%). The project's
estimate (``ir_estimate.tcl``, the same resistances) gives the same 27.37 mV
on the placed top, and was used to look for the cause:

=================================================  ==============
Change in the estimate                             worst VDD drop
=================================================  ==============
none                                               27.37 mV
M8 and M9 straps 3.2 um instead of 1.6 um           24.19 mV
bumps on a 24 um array instead of 36 um             24.56 mV
M8 and M9 without resistance                        19.91 mV
M1, M6 or M7 without resistance                     27.37 mV
V6, or V7 and V8, without resistance                27.37 mV
=================================================  ==============

None of the grid's layers below M8 changes the figure, so the partition's
current does not reach its node through its M6 strap pins in this analysis.
The cause has not been found, and the drop stays open.

The sweeps above changed layer resistances with ``setResistance``, which the
solver ignores wherever the platform's RC script has set the layer with
``set_layer_rc`` (M1 to M7 and every via), so they could not show the cause.
``runs/top_ir_feed.rst`` finds it in the M6 pin straps between the M7
landings and the partitions' pin centres, where the solver injects each
partition's current.

Own checks
----------

On the base layout: flat timing (``scripts/flat_timing.py``, both netlists,
each partition's SPEF) reads setup -322.9 ps at SS on the W data outputs and
hold -28.4 ps at FF on ``core7_up_valid`` into ``u_agent7``'s ingress, 16 ps
worse than through the partition's view. Flat skew is 122.6 ps at SS and
114.7 ps at FF over 58,103 flops, because the partitions' clock pins arrive
64 ps apart (mean 582.7 ps at ``u_agent0``, 646.7 ps at ``u_agent7``). The PLL's
supply drop plus ground bounce is 2.46% (limit 2%). SLVT share 15.24%, scan
shift through all 36 chains, the floorplan and keep-out checks pass. At
placement (``3_place.odb``, placement parasitics, ideal clocks) the worst
setup is -357.8 ps on ``axi_arvalid``, which the tree step's repair meets.
