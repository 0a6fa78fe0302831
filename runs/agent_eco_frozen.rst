Partition hold ECO against its frozen start
===========================================

The hold ECO of the save agent (run record "Partition hold ECO") is now a
variant with its own sign-off configuration, ``signoff/cse_agent_eco.toml``.
It reads the ``eco`` variant's layout and names the routed ``base`` variant as
the start of a ``[frozen]`` table. ``signoff/cse_agent.toml`` reads the
``base`` variant again, so it signs off what make rebuilds from the frozen RTL
and scripts, and CI's early run and function checks use it as before. The
top's ``levels`` check finds the ECO's run by the digest of the GDS that the
views carry. No ECO stage was run again for this record. Every figure comes
from the existing ``eco`` results of the ECO run (34 cells).

What the ECO changed
--------------------

The two final databases were compared before the table was written. The ECO
added 34 ``HB1xp67_ASAP7_75t_L`` cells named ``eco_hold*`` (29 in front of bank
write-data pins, 5 in front of snapshot scan inputs) and 34 nets. No cell of
the start moved, was removed or changed size. Fill and decap cells around the
new cells were placed again. Besides the 34 nets whose connections changed,
the detailed router moved wires of 116 untouched nets, among them ``clk``,
``clk_regs`` and the snapshot line clocks near (55 to 59, 33 to 38) um, on
every layer from M1 to M6. No routing layer is therefore frozen, and the
table keeps ports, logic, clock tree, placement, pins, pin order and outline.
A trial with ``netlist``, ``base_layers`` and layers M1, M6 and V5 showed that
the check does catch what the ECO changed::

   fail netlist: 42 changes: u_snapshot.eco_hold11591 (added), ...
   fail base_layers: 133 changes: FILLER_49_480 (DECAPx4_ASAP7_75t_R gone from 27.0 14.31 MX), ...
   fail layer/M1: 143 changes: clk (VIA12 new at 58.689 38.295), ...
   fail layer/M6: 37 changes: clknet_0_u_snapshot.g_line[14].line_clk (VIA56 new at 56.46 32.72), ...

The configuration's own targets are the ECO's hold margin of 5 ps and the
start's setup slack of 10.77 ps.

Sign-off of the ECO
-------------------

The whole run ends in ``SIGNOFF FAIL`` with 28 checks passed::

   PASS  frozen       7 of 7 items passed, 87 s
   PASS  slack        36 of 36 items passed, 770 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 2738 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cse_agent_eco: run once with --record, and commit it
   figures: cells_added=34 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=182

The mutant survivors are the five of the partition's own open item (1, 7, 11,
12 and 29), which is listed only under the name ``cse_agent``. The record has
no rows for the new name yet.

.. list-table:: Base (routed run 2) against the ECO
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Source
   * - Hold slack, FF
     - -0.35 ps
     - +5.08 ps
     - sign-off
   * - Hold slack, TT and SS
     - +8.13 and +8.98 ps
     - +8.67 and +9.61 ps
     - sign-off
   * - Setup slack, SS
     - +10.77 ps
     - +10.79 ps
     - sign-off
   * - Cell area
     - 4,241.4 um2
     - 4,243.3 um2
     - sign-off
   * - Clock skew, SS / TT / FF
     - 38.0 / 35.9 / 35.5 ps
     - 38.2 / 36.1 / 35.6 ps
     - ``agent_clock_skew.py`` (limit 40 ps)
   * - SLVT share
     - 16.19% of 26,775 cells
     - 16.17% of 26,809 cells
     - ``slvt_share.py`` (limit 35%)
   * - Scan shift, 4 chains, 6,381 flops
     - pass
     - pass
     - ``scan_shift_sim.py``
   * - Utilization, overall / inner band
     - 64.8% / 67.3%
     - 64.9% / 67.3%
     - ``check_floorplan.py``, routed layout
   * - Free reserved M6 tracks
     - 450 of 489
     - 450 of 489
     - ``check_floorplan.py``
   * - Static drop, clock slew
     - 0.51%
     - 0.51%, 58.8 ps
     - sign-off

The floorplan check fails on both routed layouts, as it did on run 2 before
the ECO, because its utilization targets (52 +- 4% overall, 65% a band) are
defined on the netlist entering placement and the clock tree and repair add
about 800 um2. On the placed database the same check gives 52.7% and passes.
It now leaves out fill and decap cells, so a finished layout reads as the
placement did. The ECO's delay cells on five snapshot scan inputs are passed
as buffers, and all four chains shift.

Each script was seen to fail on a bad input: a variant without results
(``CLOCK SKEW FAIL``, ``SCAN SHIFT FAIL``), a missing netlist
(``SLVT_SHARE FAIL``), the ``eco`` variant's ``5_2_route.odb``, which does not
exist (``FAIL input``), and a chain broken at one scan input of the ECO
netlist (``FAIL chain 0: breaks after u_ingress/entry_data[1][0]$_DFFE_PP_``).

Make
----

``agent-eco`` and ``agent-views`` are file targets now. The ECO follows the
base variant's ``6_final.odb`` and ``flow/cse_agent/eco.tcl``, not the base
GDS, because the flow merges the GDS again on every call. ``AGENT_VARIANT``
(default ``eco``) selects the variant for the views and for
``agent-final-check``, which runs all four scripts and fails at the end if any
failed. ``flow/cse_agent/eco.tcl`` is newer than the ``eco`` results, so the
next ``make agent-views`` runs the ECO again unless the results are marked
current.

Commands
--------

.. code-block:: sh

   signoff validate signoff/cse_agent_eco.toml
   signoff run signoff/cse_agent_eco.toml -j 2 --out build/signoff_agent_eco2
   python3 scripts/check_floorplan.py --odb build/cse_agent/results/asap7/cse_agent/eco/6_final.odb \
     --config flow/cse_agent/config.mk
   python3 scripts/slvt_share.py build/cse_agent/results/asap7/cse_agent/eco/6_final.v
   python3 scripts/agent_clock_skew.py --variant eco
   python3 scripts/scan_shift_sim.py --variant eco

The sign-off run took 46 minutes on two cores. The DRC deck ran on 36 of the
die's 120 windows, as before. Flat timing of both levels on these views has
not been run.
