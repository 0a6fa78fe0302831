# Sorotin-CSE

Sorotin-CSE is the preemption and context-save engine of one GPU cluster of
eight cores. On a save command it quiesces all eight cores, commits the
preemption on every core in the same cycle, and streams each core's barrier
state, warp state and 32 KB of shared memory over one 256-bit AXI4 port. On a
restore command it reads a saved context back onto any cluster, in the core
order that its remap table gives. It is built in ASAP7 at 1.0 GHz from its own
PLL, as eight copies of one hardened save agent (`cse_agent`, four 256x64
staging SRAMs each) around a top-level spine (`sorotin_cse`).

![Sorotin-CSE routed top (run top-r6), eight save agent partitions, the PLL at the west end of the spine](doc/images/sorotin_cse_route.png)

The design is **not signed off**. RTL is frozen at commit 9b8bdb1 (the last
RTL change); since then only constraints, flow scripts and sign-off
configuration have changed.

The save agent partition is routed, its hold ECO has its own sign-off
configuration, and its whole `signoff run signoff/cse_agent_eco.toml` is
OPEN with only the mutant bar left (25 of 30 against 26). The top
(`top-r6`, commit 4dc6383) is routed with no router violation and has a GDS.
Its whole `signoff run` on that layout (`-D variant=base`) passes 20 checks,
DRC among them, and leaves open: setup (-5.6 ps on one clock gate enable),
output setup (-339 ps on W data outputs over the partitions), hold (-12.4 ps
func, -71.6 ps shift), 430 slew pins, one M9 supply short beside the PLL
(which `pdn.tcl` no longer draws; with only the ECO's strap trim, `top-r6`
passes routing and LVS), one clock pin 0.4 ps over the
clock slew limit, and the static drop at the partitions' supply nodes (3.9%
against 2%). One round of the top's routed ECO (`make top-eco`) cut the slew
pins from 430 to 43 and the hold endpoints under 20 ps from 6,368 to 253,
but left 1,317 router violations in the crowded east end of the spine, so the
base layout remains the one signed off (`runs/top_eco.rst`). Figures below name their run (see `runs/`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +10.8 ps at SS; hold +5.1 ps at FF after the ECO | `agent-eco-frozen` |
| Clock, top | as above | routed base: setup -5.6 ps (1 clock gate enable), output setup -339 ps (11 W data outputs), hold -12.4 ps func FF, -71.6 ps shift SS | `top-r6` whole sign-off |
| Flat timing, both levels | as above | setup -322.9 ps SS (W data outputs), hold -28.4 ps FF (a core link into a partition) | `top-r6` base, `scripts/flat_timing.py` |
| Save time, 32 KB a core, port always ready | at most 8,500 cycles | 8,402 cycles | bench `workload` |
| All-core acknowledge to commit | at most 8 cycles | 5 cycles | bench, every run |
| Cells | about 191,000 | 26,809 per routed partition (x 8), 255,057 in all with the top | `agent-eco-frozen`, `top-r6` |
| `WARP_ENTRIES` | 32 to 64, nearest 22,000 cells per agent | 64 (16,948 cells at synthesis) | `agent-w64-gp` |
| Partition utilization | 52% at the start | 51.9% entering placement | `agent-w64-gp` |
| Die | outline at RTL freeze, a goal | 496.8 x 292.0 um = 145,066 um2; partition 115.776 x 93.984 um | goals pass, `top-r6` |
| Channels between partitions | at most 12 um | 10.08 um | `top-r6` |
| Reserved M6 tracks free | at least 90% | 92.0% (450 of 489) in the routed partition | `agent-eco-frozen` |
| SLVT share | at most 35% of cells | 15.24% of 255,024 cells (both levels) | `top-r6` |
| Skew over all flops, from `u_pll/clk_out` | at most 100 ps | 122.6 ps at SS, 114.7 ps at FF (partitions' clock pins 64 ps apart) | `top-r6` base, `scripts/flat_skew.py` |
| Static IR drop | 1% partition, 2% top, 2% `VDD_PLL` | partition 0.51%; top 3.90% VDD and 4.34% VSS at the partitions' supply nodes, 1.35% at the top's cells; PLL drop plus bounce 2.46% | `agent-eco-frozen`, `top-r6` |
| Power | | 223.7 mW (partitions 25.5 mW each) | `top-r6` |
| PLL keep-out clean | no cell, no foreign wire on M1 to M7 | clean | `scripts/check_top_floorplan.py`, `top-r6` |
| No unknown control output after reset | none | none in 400 core cycles | `scripts/xcheck.py` |
| Coverage | 90% lines and branches | passes at both levels (CI from RTL freeze on) | CI |
| Mutants | 26 of 30, 14 of 20 in control | top passes; partition 25 of 30 and 18 of 20 | CI, `top-r6` |
| Scan | every chain shifts | 36 chains through the top's ports on `top-r6`'s routed netlist | `scripts/scan_shift_sim.py` |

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
| `make top-route`, `make top-eco`, `make top-views` | the top to GDS on the partition's views, its routed ECO, and the top's hand-off views |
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
PLL views, the partition to GDS with its ECO, views, scan chains and own
sign-off configuration, the top's floorplan, placement, scan chains, clock
tree with balanced test-mode roots, routing and GDS, the whole `signoff run`
of both levels, flat timing, flat skew and the project's own check scripts.

Open, each with its figure in `signoff/pending` or above:

- the partition's mutants, 25 of 30 against 26 (its five survivors change no
  output that the interface specifies);
- the top's timing and slew misses: the first routed ECO round on the top
  did not route clean, and the W data outputs over the partitions need a
  placement fix (port buffers and drivers) before routing;
- hold on two core-link inputs (`core4_up_valid`, `core7_up_valid`), where a
  delay cell breaks setup;
- flat skew, 122.6 ps against 100 ps, from the partitions' clock pins
  arriving 64 ps apart;
- the static drop at the partitions' and the PLL's supply nodes, whose cause
  has not been found (`runs/top_r6.rst`);
- the top's hand-off views (`make top-views`) were written for `top-r6`'s base
  layout only (each corner in its own session), not yet for the ECO's;
- capture cycles in test mode are not timed.
