# Sorotin-CSE top level

export PLATFORM         = asap7
export DESIGN_NAME      = sorotin_cse
export DESIGN_NICKNAME  = sorotin_cse

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
BUILD_DIR   := $(PROJECT_DIR)/build

# Hardened views
# The partition's abstract comes from its own flow, one Liberty view a corner.
AGENT_VIEWS    ?= $(BUILD_DIR)/cse_agent/views
AGENT_LEF      ?= $(AGENT_VIEWS)/cse_agent.lef
AGENT_SLOW_LIB ?= $(AGENT_VIEWS)/cse_agent_slow.lib
AGENT_FAST_LIB ?= $(AGENT_VIEWS)/cse_agent_fast.lib
PLL_VIEWS      ?= $(PROJECT_DIR)/views/cse_pll
PLL_LEF        ?= $(PLL_VIEWS)/cse_pll.lef
PLL_SLOW_LIB   ?= $(PLL_VIEWS)/cse_pll_ss.lib
PLL_FAST_LIB   ?= $(PLL_VIEWS)/cse_pll_ff.lib
export PROJECT_DIR AGENT_VIEWS PLL_VIEWS

# The partition's final netlist and parasitics, which flat timing of both
# levels reads in the global-route stage (flat_hold.tcl); make top-eco names
# those of the partition's final variant, the same files.
export ECO_AGENT_NETLIST ?= $(AGENT_VIEWS)/cse_agent.v
export ECO_AGENT_SPEF    ?= $(AGENT_VIEWS)/cse_agent_typical.spef

# Synthesis keeps the partition a black box, so it runs before the partition's
# views exist (as in CI); every later step needs them.
AGENT_LEF_FOUND = $(wildcard $(AGENT_LEF))
AGENT_LIB_FOUND = $(wildcard $(AGENT_SLOW_LIB))
export ADDITIONAL_LEFS  = $(AGENT_LEF_FOUND) $(PLL_LEF)
# The staging RAM's view lets the partition's sources elaborate in synthesis.
export ADDITIONAL_LIBS  = $(AGENT_LIB_FOUND) $(PLL_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The partition's sources are read for its ports only, since it stays a black box.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  cse_pkg.sv cse_sync.sv cse_reset_sync.sv cse_clock_mux.sv cse_clock_gate.sv \
  cse_agent_ctrl.sv cse_agent_ingress.sv cse_agent_snapshot.sv cse_agent_stage.sv \
  cse_agent_packer.sv cse_agent_unpacker.sv cse_agent_egress.sv cse_stage_ram.sv \
  cse_agent.sv cse_pll.sv \
  cse_clock_reset.sv cse_regs.sv cse_remap.sv cse_seq.sv cse_arbiter.sv \
  cse_merge.sv cse_axi.sv cse_broadcast.sv sorotin_cse.sv)
export SYNTH_BLACKBOXES = cse_agent cse_pll
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sorotin_cse_flow.sdc
export CORNER = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Cells
# LVT comes first and gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns this list after the design's configuration, so only an
# override keeps DFFHQx4 out. It has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Corners for the flow's repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(AGENT_LIB_FOUND) $(PLL_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(AGENT_FAST_LIB)) $(PLL_FAST_LIB)

# Floorplan
# The die is four partitions of 115.776 um and three channels of 10.08 um (70
# steps of the partitions' 0.144 um placement grid) wide, with a 1.728 um ring:
# 496.8 um. At 1.7:1 it is 292 um tall, and the spine takes the 100.7 um that
# the two 93.984 um rows leave. floorplan.tcl checks both against the views.
export DIE_AREA  = 0 0 496.8 292.0
export CORE_AREA = 1.728 1.62 495.072 290.38
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL   = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL       = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan
# Flops become scan flops after the floorplan and are stitched by location
# after global placement: chains 32 to 34 on the core root, 35 on the reference root.
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Reports
# The stock metrics reports take minutes a stage here; the hooks report what
# each stage needs.
export SKIP_REPORT_METRICS = 1

# Placement
# Timing- and routability-driven global placement diverged here (GPL-0307), with
# the spine's cells at 9% of the area that the partitions leave.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
# A cell that global placement leaves in the PLL keep-out is up to 25 um from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# Routing
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
# Overflow is allowed so that a few overfull gcells go on to detailed routing
# rather than stop the stage. Those of top-r8 (132, at the east partitions)
# came from M7 closed over the partitions, which global_route_pre.tcl opens.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair slew, setup and hold on global-route parasitics before detailed
# routing. A routed ECO of the same repairs did not route clean in the spine
# (top-r7: 850 cells, 3,595 router violations), while these 159 cells routed
# with the rest (top-r8). global_route_pre.tcl sets the hold margin.
export SKIP_INCREMENTAL_REPAIR = 0
# ASAP7 has no antenna rules, and repair_antennas clears the router's
# allowance for congestion, after which the stage stops (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree
# Port budgets count from the built tree, so the constraints are read again
# before timing repair (POST_CTS_TCL), under a name of the project's own.
export TOP_SDC                = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Final layout
# The PLL is a black box with no layout of its own, and the kit has none for
# the staging SRAM, as at the partition.
export ADDITIONAL_GDS   = $(wildcard $(AGENT_VIEWS)/cse_agent.gds)
export GDS_ALLOW_EMPTY  = cse_pll|fakeram.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
