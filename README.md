# Sorotin-CSE

Sorotin-CSE is the preemption and context-save engine of one GPU cluster of
eight cores. On a save command it quiesces all eight cores, commits the
preemption on every core in the same cycle, and streams each core's barrier
state, warp state and 32 KB of shared memory over one 256-bit AXI4 port. On a
restore command it reads a saved context back onto any cluster, in the core
order that its remap table gives. It is built in ASAP7 at 1.0 GHz from its own
PLL, as eight copies of one hardened save agent (`cse_agent`, four 256x64
staging SRAMs each) around a top-level spine (`sorotin_cse`).

![Sorotin-CSE routed top (run top-r8, variant feed), eight save agent partitions, the PLL at the west end of the spine](doc/images/sorotin_cse_route.png)

The design is **not signed off**. RTL is frozen at commit 9b8bdb1 (the last
RTL change); since then only constraints, flow scripts, the bench and the
sign-off configuration have changed.

The save agent partition is signed off: `signoff run
signoff/cse_agent_eco.toml` ends in SIGNOFF PASS (30 checks, run
`agent-eco-signoff`). The top (`top-r8`: `top-r7`'s placement and clock tree
from the flow of commit e6bb673, then repair at global route and routing) is
routed with no router violation and has a GDS. Sign-off reads its variant
`feed`, the routed base with the grid feed of `grid_feed.tcl` added, whose
whole `signoff run` (build/signoff_top_r8_feed, recorded in
`runs/signoff.csv`) passes 26 checks, DRC, LVS, routing, the static drop,
equivalence, the function checks and `levels` among them. Slack and clocks are
open, each miss listed in `signoff/pending`; the run ended in SIGNOFF FAIL
only on pending rows that no longer matched (slew at TT and FF, and the
record), which are removed, and `--only electrical,slack` then reads OPEN. A
routed ECO of `top-r7` did not route clean (3,595 router violations in the
spine), so the repair moved ahead of detailed routing. Figures below name
their run (see `runs/`). `top-r8` used commit e6bb673's flow up to the clock
tree and commit 33f1651's from global route, with the feed added after
routing; a rebuild from the present flow draws the feed in the grid step.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +10.8 ps at SS; hold +5.1 ps at FF after the ECO | `agent-eco-signoff` |
| Clock, top | as above | setup -25.1 ps at SS (45 endpoints from `axi_arready`), output setup -0.4 ps (`axi_wdata[90]`), hold -0.7 ps func FF, -9.0 ps shift FF | `top-r8` feed, whole sign-off |
| Flat timing, both levels | as above | setup -38.0 ps SS (the read queue from `axi_arready`), hold -7.4 ps FF (core links into the east partitions) | `top-r8` feed, `scripts/flat_timing.py` |
| Top at placement | worst slack no worse than -50 ps at SS | +4.8 ps | `top-r7-place` |
| Save time, 32 KB a core, port always ready | at most 8,500 cycles | 8,402 cycles | bench `workload` |
| All-core acknowledge to commit | at most 8 cycles | 5 cycles | bench, every run |
| Cells | about 191,000 | 26,809 per routed partition (x 8), 252,776 standard cells in all with the top | `agent-eco-signoff`, `top-r8` |
| `WARP_ENTRIES` | 32 to 64, nearest 22,000 cells per agent | 64 (16,948 cells at synthesis) | `agent-w64-gp` |
| Partition utilization | 52% at the start | 51.9% entering placement | `agent-w64-gp` |
| Die | outline at RTL freeze, a goal | 496.8 x 292.0 um = 145,066 um2; partition 115.776 x 93.984 um | goals pass, `top-r8` |
| Channels between partitions | at most 12 um | 10.08 um | `top-r8` |
| Reserved M6 tracks free | at least 90% | 92.0% (450 of 489) in the routed partition | `agent-eco-signoff` |
| SLVT share | at most 35% of cells | 15.36% of 252,776 cells (both levels) | `top-r8` feed |
| Skew over all flops, from `u_pll/clk_out` | at most 100 ps | 115.7 ps at SS, 80.4 ps at FF (the H-tree's east half about 32 ps late) | `top-r8` feed, `scripts/flat_skew.py` |
| Static IR drop | 1% partition, 2% top, 2% `VDD_PLL` | partition 0.51%; top 1.57% `VDD`, 1.48% `VSS`, 0.63% `VDD_PLL`; PLL drop plus bounce 1.46% | `agent-eco-signoff`, `top-r8` feed |
| Power | | 223.5 mW (partitions 25.5 mW each) | `top-r8` feed |
| PLL keep-out clean | no cell, no foreign wire on M1 to M7 | clean | `scripts/check_top_floorplan.py`, `top-r8` feed |
| No unknown control output after reset | none | none in 400 core cycles | `scripts/xcheck.py` |
| Coverage | 90% lines and branches | passes at both levels | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 18; partition 26 and 18 | CI |
| Scan | every chain shifts | 36 chains, 58,283 flops, through the top's ports on `top-r8`'s routed netlist with the partitions' netlists | `scripts/scan_shift_sim.py` |

## Building

You need the tools of this machine: OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off. Only a run whose last line
is `SIGNOFF PASS` is signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants at both levels, the partition through global placement with its floorplan check, the four-state check, and `signoff run --early` at both levels |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench's runs, outside the sign-off command |
| `make model` | the Python reference model's checks and the Murphi models |
| `make agent-place`, `make agent-check` | the partition through global placement, and its floorplan check |
| `make top-place`, `make top-check` | the top through global placement, and its floorplan check |
| `make agent-route`, `make agent-eco`, `make agent-views` | the partition to GDS, its hold ECO, and its hand-off views |
| `make top-route`, `make top-feed`, `make top-eco`, `make top-views` | the top to GDS on the partition's views, the routed base with the grid feed, its routed ECO, and the top's hand-off views |
| `make top-final-check`, `make top-scan-place-sim` | the routed top's floorplan, SLVT and scan checks; the placed top's scan shift |
| `make signoff` | every level, then `signoff run` on each |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `cse_pkg.sv` |
| `tb/` | the self-checking testbench and its expected-data vectors |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's copy) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level |
| `views/cse_pll/` | the PLL's LEF, Liberty and behavioural model |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks and view generators |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and the records of runs that decided something |

## Status

Closed: specification and interface, design review table, Murphi models, RTL
of both levels (frozen), testbench and reference model, constraints by mode,
PLL views, the partition to GDS with its ECO, views, scan chains and its own
signed-off configuration (SIGNOFF PASS), the top's floorplan, placement
within the placement timing bar, scan chains, partition clock H-tree,
balanced test-mode roots, routing and GDS, the top's grid feed (static drop
and the PLL's supply drop within their limits), the whole `signoff run` of
both levels, flat timing, flat skew and the project's own check scripts.

Open, each with its figure in `signoff/pending` or above:

- setup on 45 endpoints from `axi_arready` into the memory port's read queue
  (-25.1 ps), whose leaf of the register tree clocks about 86 ps before the
  budgets' mean;
- output setup on `axi_wdata[90]` (-0.4 ps), whose net the global router takes
  around the north-east partition;
- hold misses of up to 9 ps: core-link inputs into `u_agent3` at FF, and the
  synchronizers between the two test-mode roots in shift;
- 201 slew pins at SS, long spine nets left after the repair at global route;
- one clock pin 2.1 ps over the 60 ps clock slew limit at TT;
- flat skew, 115.7 ps against 100 ps, and flat hold into the east partitions
  (-7.4 ps), from the H-tree's east half arriving about 32 ps late on the
  routed layout; the routed ECO that would balance it (`eco_clock.tcl`) runs
  only with a repair round, which did not route clean;
- the top's hand-off views (`make top-views`) were written for `top-r6`'s base
  layout only (each corner in its own session), not for `top-r8`;
- capture cycles in test mode are not timed.
