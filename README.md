# Sorotin-CSE

Sorotin-CSE is the preemption and context-save engine of one GPU cluster of
eight cores. On a save command it quiesces all eight cores, commits the
preemption on every core in the same cycle, and streams each core's barrier
state, warp state and 32 KB of shared memory over one 256-bit AXI4 port. On a
restore command it reads a saved context back onto any cluster, in the core
order that its remap table gives. It is built in ASAP7 at 1.0 GHz from its own
PLL, as eight copies of one hardened save agent (`cse_agent`, four 256x64
staging SRAMs each) around a top-level spine (`sorotin_cse`).

![Sorotin-CSE routed top (run r13, variant eco), signal metals M2 to M7: eight save agent partitions, the PLL at the west end of the spine](doc/images/sorotin_cse_route.png)

The design is **not signed off**. The partition is: its own configuration
ends in SIGNOFF PASS. At the top, the latest build (run `r13`) meets setup
and hold at every corner and mode at sign-off, and in the project's flat
timing of both levels as it then stood; HEAD's flat timing, which counts
the ports' delays as sign-off does, finds eight up-link valid paths short
of hold by up to 4.8 ps. Its routed hold ECO left 1,061 router violations
at the east end of the spine. Sign-off reads a sample of them (seven M3
shorts and cut spacings beside the PLL) and one net on M8, and ends in
SIGNOFF FAIL on routing; each open item is a row of `signoff/pending`.

Run `r13` is one `make signoff` in the working build, with the global-route
stage of commit 786f561 and the ECO of commit 90a5393
(`runs/top_r13.rst`); the partition's stages were current by their content
stamps and were not run again. It is not a build from an empty `build/`:
the last such build is release run `r12` at commit 70ee414 (section Release
1.0). Since `r13` the flow places the top's hold cells at global route from
flat timing, flat timing counts the ports' delays from sign-off's reference
register, and the ECO keeps to M2-M7 (commits 84c9576 and a585b6f); HEAD has
not been built end to end with them. RTL is frozen at commit 9b8bdb1; since
then only constraints, flow scripts, the bench and the sign-off
configuration have changed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +10.8 ps at SS; hold +5.1 ps at FF; SIGNOFF PASS | `agent-r12` (byte for byte `agent-rel`) |
| Clock, top | as above | setup +15.2 / +119.9 / +174.7 ps at SS / TT / FF; hold +13.5 / +9.7 / +4.2 ps, func and shift alike; TNS 0 | `r13` eco |
| Flat timing, both levels | as above | setup +3.3 ps at SS func; hold +4.2 ps at FF, +13.5 ps at SS, both modes (ports counted from the reference register of the flat session, see `runs/top_r13.rst`) | `r13` eco, `scripts/flat_timing.py` |
| Skew over all flops, from `u_pll/clk_out` | at most 100 ps | 84.8 ps at most over SS and FF | `r13` eco, `scripts/flat_skew.py` |
| Save time, 32 KB a core, port always ready | at most 8,500 cycles | 8,402 cycles | bench `workload` |
| All-core acknowledge to commit | at most 8 cycles | 5 cycles | bench, every run |
| Cells | about 191,000 | 26,809 per routed partition (x 8), 255,731 standard cells in all | `agent-r12`, `r13` eco |
| `WARP_ENTRIES` | 32 to 64, nearest 22,000 cells per agent | 64 (16,948 cells at synthesis) | `agent-w64-gp` |
| Partition utilization | 52% at the start | 51.9% entering placement | `agent-w64-gp` |
| Die | outline at RTL freeze, a goal | 496.8 x 292.0 um = 145,066 um2; partition 115.776 x 93.984 um | goals pass, `top-r12` |
| Channels between partitions | at most 12 um | 10.08 um | `top-r12` |
| Reserved M6 tracks free | at least 90% | 92.0% (450 of 489) in the routed partition | `agent-r12` |
| SLVT share | at most 35% of cells | 15.21% of 255,731 cells (both levels) | `r13` eco |
| Static IR drop | 1% partition, 2% top, 2% `VDD_PLL` | partition 0.51%; top 1.57%; PLL drop plus bounce 1.46% | `agent-r12`, `r13` eco |
| Power | | 223.8 mW (partitions 25.5 mW each) | `r13` eco |
| PLL keep-out clean | no cell, no foreign wire on M1 to M7 | clean (the same check fails on one net on M8, see Status) | `scripts/check_top_floorplan.py`, `r13` eco |
| DRC | no class of error beyond a stock block's | clean in the 300 of 1,500 windows that the deck ran | `r13` eco |
| Slew | Liberty's 320 ps | met at every pin and corner | `r13` eco |
| Router violations | none | **1,061** after the routed ECO (base: 0); `top-r12` eco had 0 | `r13` |
| No unknown control output after reset | none | none in 400 core cycles | `scripts/xcheck.py`, `r13` |
| Coverage | 90% lines and branches | 97.5% lines, 97.7% branches at the top; passes at both levels | `r13` |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 18; partition 26 and 18 | `r13` |
| Scan | every chain shifts | 36 chains, 58,283 flops, through the top's ports on the routed netlists | `scripts/scan_shift_sim.py`, `r13` eco (16.8 minutes) |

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
empty folder three times), and at the top: setup and hold at every corner
and mode at sign-off and in flat timing of both levels (`r13`), slew at
every pin, the flat skew, the PLL keep-out, the static and PLL supply drop,
the V5 marker (the abstract carries the partition's V5 cuts, routed first in
`r13`), the partition budgets with their flat split, the integration notes,
the hand-off views with resolved SDCs, the content stamps, and one `make
signoff` from a clean checkout (`r12`).

Open, each with its figure in `signoff/pending`:

- router violations: the routed hold ECO of `r13` placed 2,786 delay cells
  after routing and left 1,061 router violations, most at the east end of
  the spine (`runs/top_r13.rst`). Sign-off's routing check reads a sample
  of tiles (seven markers beside the PLL) and its DRC deck 300 of 1,500
  windows, so neither shows them all; the router's own count stands. The
  flow now places the delay cells at global route from the same flat timing,
  so that detailed routing lays them out with every other net
  (`runs/top_hold_grt.rst`); a trial of that stage on `r13`'s tree placed
  2,670 cells, and its detailed route ended with no violation, but the top
  has not yet been built end to end with it;
- one net on M8 (`spine_up_data[1095]`): the ECO left M8, which its global
  route uses at no capacity, in the detailed router's range. The ECO now
  restores M2-M7 first; not yet built.
- flat hold at the partitions' up-link valid: with the ports counted from
  sign-off's reference register (HEAD's flat timing), `r13`'s layout misses
  hold by up to 4.8 ps at FF on the eight paths from `coreN_up_valid` into
  the ingress write pointer. The setup path through the same partition pin
  has 13.0 ps at SS, less than a delay cell costs, so the delay belongs
  inside the partition, on the write pointer's own path; sign-off, which
  reads the partition's Liberty view, passes them.

Weaknesses, listed:

- capture cycles in test mode are not timed;
- the constraints' exceptions from `u_pll/lock` name a pin that OpenSTA does
  not take as a start point (warning STA-1554: the PLL's Liberty has no arc
  from `lock`). Sign-off's constrained check counts the lock synchronizer as
  bounded by them, and fails without them (tried on `top-r12` eco), so they
  stay; the bound itself is not a timed check;
- the ports' reference register: the constraints count port delays from the
  register nearest the mean clock arrival, which sign-off takes among the
  top's own registers. Flat timing took it among both levels' registers
  until commit 84c9576, so its port paths read 8.1 ps better in hold than
  sign-off's (`r13`'s flat figures in the table are from that version; the
  ECO of `r13` gave port paths 10 ps more margin for it). Flat timing now
  leaves the partitions' registers out of that choice; at FF it can still
  take a different register of the top than sign-off when several lie
  equally near the mean;
- the partition's Liberty view read the ingress paths behind
  `coreN_up_valid` about 20 ps better in setup than flat timing of both
  levels on `top-r12` eco, 8 ps of it from the ports' reference register
  above; the top's own repairs, which read the view, are blind to the rest.
  Hold at the top now comes from flat timing only.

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
