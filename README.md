# Sorotin-CSE

Sorotin-CSE is the preemption and context-save engine of one GPU cluster of
eight cores. On a save command it quiesces all eight cores, commits the
preemption on every core in the same cycle, and streams each core's barrier
state, warp state and 32 KB of shared memory over one 256-bit AXI4 port. On a
restore command it reads a saved context back onto any cluster, in the core
order that its remap table gives. It is built in ASAP7 at 1.0 GHz from its own
PLL, as eight copies of one hardened save agent (`cse_agent`, four 256x64
staging SRAMs each) around a top-level spine (`sorotin_cse`).

![Sorotin-CSE routed top (run top-r12, variant eco), signal metals M2 to M7: eight save agent partitions, the PLL at the west end of the spine](doc/images/sorotin_cse_route.png)

The design is **not signed off**. The partition is: its own configuration
ends in SIGNOFF PASS. The top's best layout ends in SIGNOFF OPEN: all that fails
is hold, by 0.07 to 9.6 ps on two endpoints, each a row of
`signoff/pending`. The project's flat timing of both levels fails on 36
setup endpoints at SS and the same shift hold endpoint. The figures below come from
run `r12`: one `make signoff` at commit 70ee414 in a clean clone with an
empty `build/` (3 hours 42 minutes, section Release 1.0), and the top's
routed hold ECO, run on that build with the flow of commit 347080f (variant
`eco`, about 63 minutes) and signed off at commit a2d27f5. RTL is frozen at
commit 9b8bdb1; since then only constraints, flow scripts, the bench and the
sign-off configuration have changed. The last commit adds the partition's V5
cuts to its abstract, after run `r12`, so `make` at that commit builds the
top again from its floorplan.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +10.8 ps at SS; hold +5.1 ps at FF; SIGNOFF PASS | `agent-r12` (byte for byte `agent-rel`) |
| Clock, top | as above | setup +15.8 / +128.5 / +177.0 ps at SS / TT / FF; hold +4.5 / +4.1 / -0.07 ps (`axi_rlast`) func, -9.6 / -5.3 / -7.3 ps shift (`u_seq/status[3]` synchronizer) | `top-r12` eco |
| Flat timing, both levels | as above | setup -13.3 ps at SS func (36 endpoints behind `core1_up_valid` and `core5_up_valid`); hold +4.4 ps at FF func, -9.6 ps at SS and -7.3 ps at FF shift | `top-r12` eco, `scripts/flat_timing.py` |
| Skew over all flops, from `u_pll/clk_out` | at most 100 ps | 87.0 ps at most over SS and FF | `top-r12` eco, `scripts/flat_skew.py` |
| Save time, 32 KB a core, port always ready | at most 8,500 cycles | 8,402 cycles | bench `workload` |
| All-core acknowledge to commit | at most 8 cycles | 5 cycles | bench, every run |
| Cells | about 191,000 | 26,809 per routed partition (x 8), 255,697 standard cells in all | `agent-r12`, `top-r12` eco |
| `WARP_ENTRIES` | 32 to 64, nearest 22,000 cells per agent | 64 (16,948 cells at synthesis) | `agent-w64-gp` |
| Partition utilization | 52% at the start | 51.9% entering placement | `agent-w64-gp` |
| Die | outline at RTL freeze, a goal | 496.8 x 292.0 um = 145,066 um2; partition 115.776 x 93.984 um | goals pass, `top-r12` |
| Channels between partitions | at most 12 um | 10.08 um | `top-r12` |
| Reserved M6 tracks free | at least 90% | 92.0% (450 of 489) in the routed partition | `agent-r12` |
| SLVT share | at most 35% of cells | 15.21% of 255,697 cells (both levels) | `top-r12` eco |
| Static IR drop | 1% partition, 2% top, 2% `VDD_PLL` | partition 0.51%; top 1.57%; PLL drop plus bounce 1.46% | `agent-r12`, `top-r12` eco |
| Power | | 223.7 mW (partitions 25.5 mW each) | `top-r12` eco |
| PLL keep-out clean | no cell, no foreign wire on M1 to M7 | clean | `scripts/check_top_floorplan.py`, `top-r12` eco |
| DRC | no class of error beyond a stock block's | clean in the windows that the deck ran | `top-r12` eco |
| Slew | Liberty's 320 ps | met at every pin and corner | `top-r12` feed and eco |
| Router violations | none | 0 (base and ECO) | `top-r12` |
| No unknown control output after reset | none | none in 400 core cycles | `scripts/xcheck.py`, `r12` |
| Coverage | 90% lines and branches | 97.5% lines, 97.7% branches at the top; passes at both levels | `r12` |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 18; partition 26 and 18 | `r12` |
| Scan | every chain shifts | 36 chains, 58,283 flops, through the top's ports on the routed netlists | `scripts/scan_shift_sim.py`, `top-r12` eco (15.8 minutes) |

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
| `make top-route`, `make top-feed`, `make top-eco`, `make top-views` | the top to GDS on the partition's views, the routed base with the grid feed, the routed hold ECO from flat timing (with the grid feed), and the top's hand-off views |
| `make top-final-check`, `make top-scan-place-sim` | the routed top's floorplan, SLVT and scan checks; the placed top's scan shift |
| `make views` | both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back |
| `make signoff` | builds both levels to GDS with both ECOs and the views, runs `signoff run` on each level and the project's own checks, side by side where they share no input, and ends with one verdict line a step (`TOP_VARIANT=feed` signs off the top without its ECO) |
| `scripts/layout_image.py GDS PNG` | the README's layout picture, signal metals only, through KLayout's Python module (`$PYTHON_EXE`) |
| `make stamps-status`, `make stamps-adopt LEVEL=...` | each stage's state against its stamp; stamping a build made without stamps, which the script reports as trusted |

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone only when the content of its inputs changes
(`scripts/stage_stamps.py`), so a fresh checkout on a kept build redoes
nothing, and an edit redoes the stage that reads the file and all after it.
An edit to a level's `config.mk` redoes that level from synthesis. The kit
has one set of extraction rules, so the views' slow, typical and fast SPEF
are one extraction under three names.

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
PLL views and their page, the partition to GDS with its ECO, views and its
own signed-off configuration (SIGNOFF PASS, rebuilt byte for byte from an
empty folder three times), the top to GDS with no router violation and no
DRC marker, setup at every corner, slew at every pin, the flat skew, the
PLL keep-out, the static and PLL supply drop, the routed hold ECO of the top
from flat timing (`runs/top_eco_hold.rst`), the partition budgets with their
flat split, the integration notes, the hand-off views with resolved SDCs,
the content stamps, and one `make signoff` from a clean checkout.

Open, each with its figure in `signoff/pending`:

- hold of -0.07 ps at FF on `axi_rlast` into the read-last register, a
  memory-port input that sign-off reads about 4 ps worse than flat timing,
  which the ECO's list uses;
- hold of -9.6 / -5.3 / -7.3 ps (SS / TT / FF) in shift on the first stage of
  the `status[3]` synchronizer, between the two test-mode roots: the ECO's
  cells at the neighbouring synchronizers moved its route after its flat list
  had it above the margin, so a second ECO round (`ECO_ROUNDS=2`, about 50
  minutes more) is the next step;
- flat setup of -13.3 ps at SS on 36 endpoints: `core1_up_valid` and
  `core5_up_valid` reach the west partitions' ingress enables through two
  hold buffers that the flow's repair at global route added on the top's
  side. That repair reads both corners in one session, with their clock
  latencies mixed; the ECO now does hold from flat timing, so the next build
  should leave hold out of the global-route repair (run record `top-r12`);
- the partition abstract now carries every V5 cut as an obstruction
  (run record of the V5 marker), which the top has not yet been routed with;
- capture cycles in test mode are not timed;
- the constraints' exceptions from `u_pll/lock` name a pin that OpenSTA does
  not take as a start point (warning STA-1554, the PLL's Liberty has no arc
  from `lock`), so they may constrain nothing; not yet settled;
- sign-off reads memory-port inputs about 4 ps worse in hold than flat
  timing does; the cause is not traced.

## Release 1.0

Made from commit 70ee414, in a clean clone with an empty `build/`, by one
`make signoff` (run `r12`, 3 hours 42 minutes at 6 threads a flow call). Its
verdicts:

| Step | Verdict |
|---|---|
| partition build, views, `signoff run signoff/cse_agent_eco.toml` | SIGNOFF PASS (30 checks) |
| partition floorplan, SLVT, skew, scan | PASS |
| top build, views, floorplan, SLVT, scan, four-state | PASS |
| `signoff run signoff/sorotin_cse.toml` (variant feed) | SIGNOFF FAIL: slack (hold 1.3 to 16.0 ps on 7 to 36 endpoints), and drc, electrical and record only on rows that no longer applied |
| flat timing | FAIL (setup -13.2 ps, hold -16.0 ps) |
| flat skew, PLL supply drop | PASS |

The design is not signed off, since rows stay pending at the top, so
`signoff run --release` was not run. The release goes on from the best
routed database, the top's hold ECO on that build (variant `eco`, section
above), whose sign-off at commit a2d27f5 ends in SIGNOFF OPEN (29 passed; open: slack). Its views were
written with the view scripts of HEAD (resolved SDCs, top Liberty with no
driving cell on clock ports) and read back: VIEWS PASS at both levels, 11 views each. Views are built, not
committed; `make views` writes them again.
