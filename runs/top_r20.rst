Run 20: both levels again on the mended RTL
===========================================

Run ``r20`` lays out the RTL of commits 6dbe8d6 to 0c88440: STATUS crosses to
``clk_ref`` as one held word on a toggle handshake, the memory port's address
and write-length queues have 8 entries, and the save agent checks every
up-link line in the cycle after it is taken, with the stream position carried
in the ingress entry to the head. It is ``make signoff NUM_CORES=13
AGENT_CORES=13 TOP_CORES=13`` in the clone ``/work/rel7`` in three legs on one
build folder:

- at bb7ebfe from an empty ``build/``, 05:07: the partition to its routed
  base, and the top's synthesis. The partition's ECO stopped on DRT-1231;
- at 881c243 (the ECO's retry, below), 06:28: the partition's ECO, views and
  sign-off. The sign-off failed gate simulation on the top's RTL and the ECO's
  setup goal;
- at 0c88440 (the STATUS capture held until the core reset is released),
  06:41: the top from synthesis on, and every check. The partition's
  sign-off was then run again at c5e4ade, which changes only its ECO goal.

By the content stamps, the partition's stages up to its routed base have the
same inputs at bb7ebfe, 881c243, 0c88440 and c5e4ade, and the ECO's and the
top's inputs are those of 0c88440 and c5e4ade. The layout is therefore not one
commit's build from an empty ``build/``.

Partition
---------

The partition's base route ended with 0 violations (18.1 minutes at 13
threads). Its ECO placed 19 delay cells in round 1, 15 of them in chains on
the new ``u_ingress/taken_*`` registers behind ``core_up_valid``, and the
incremental detailed route stopped at 20% of its first iteration::

   [ERROR DRT-1231] Pin u_snapshot/g_line\[10\].data\[120\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_snapshot/g_line\[4\].data\[249\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 289 DRT-1231

Both flops abut single delay cells of snapshot hold endpoints, on nets that
the round did not touch. Commit 881c243 catches the error, routes every signal
net of each reported pin's cell afresh and runs the router again, as the
top's ECO does. The second attempt started from 9,524 violations, since the
failed attempt had left the database without its wires, and routed the whole
partition again to 0 violations in 17 minutes. Round 2 added one cell.

=======================  ========  ==========
Figure                   Base      ECO
=======================  ========  ==========
Setup at SS, sign-off    +9.21 ps  +10.24 ps
Hold at FF, sign-off     +2.88 ps  +5.24 ps
Setup at slow, ECO       +14.61    +16.10
Hold at fast, ECO        +3.93     +5.58
Cells                    27,697    27,717
Skew at SS (own script)  48.1 ps   49.3 ps
=======================  ========  ==========

The base's figures are sign-off's slack check on ``signoff/cse_agent.toml``
at 0c88440 (``--only slack``). The ECO's setup goal in
``signoff/cse_agent_eco.toml`` was the old start's 10.77 ps, so the first
sign-off failed it (10.24 ps); commit c5e4ade sets it to the new start's
9.21 ps.

The partition's skew over its flops, by ``scripts/agent_clock_skew.py``, is
48.1 ps at SS on the base (33.1 ps at TT, 26.0 ps at FF), against the
partition's 40 ps share of the block's 100 ps. The earliest flops are
``u_ingress/entry_data[0]`` (231.8 ps), the latest ``u_snapshot/g_line[7]``
(279.9 ps). Sign-off's own clocks check passes (10 of 10). The latest flops
hang on the gated tree of snapshot line 7: its clock gate stands at (58.6,
37.8) um and its first leaf buffer at (12.9, 24.3) um, 45 um west, so that
line's flops are spread across the partition. The earliest are four buffers
below the root on the ungated tree. No fix was tried in this run.

The first sign-off, at 881c243, also failed gate simulation from random
starts and from all ones: ``registers`` read ``IRQ_STATUS`` 3 after reset, and
``lock`` read 7 where 5 was expected. Before the core clock has run, the
core side's held STATUS word and toggle keep their power-up values, and the
reference side took that word as soon as the core reset's view rose. Commit
0c88440 holds the reference side at the reset word until ``core_ready_ref``
(the synchronized release of the core reset); gate simulation then passed 24
of 24 on the same netlists.
