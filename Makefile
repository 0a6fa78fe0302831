# Sorotin-CSE build

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
PROJECT      := $(CURDIR)
BUILD        := $(PROJECT)/build
NUM_CORES    ?= 6
PYTHON       ?= python3
export TMPDIR ?= /tmp

AGENT_WORK   := $(BUILD)/cse_agent
AGENT_RES    := $(AGENT_WORK)/results/asap7/cse_agent/base
TOP_WORK     := $(BUILD)/sorotin_cse
TOP_RES      := $(TOP_WORK)/results/asap7/sorotin_cse/base

ORFS_AGENT   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT)/flow/cse_agent/config.mk WORK_HOME=$(AGENT_WORK) NUM_CORES=$(NUM_CORES)
ORFS_TOP     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT)/flow/sorotin_cse/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: flatchecks help lint bench model views-pll agent-synth agent-place agent-check top-synth top-place top-check top-feed \
        agent-route agent-eco agent-views top-route top-eco top-views top-final-check top-scan-place-sim \
        early ci-function ci-flow ci signoff clean

help:
	@echo "targets: lint bench model agent-place agent-check top-place top-check early ci signoff"

# RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  $$($(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/models/*.sv --timescale 1ns/1ps --top-module sorotin_cse

bench:
	bash tb/run.sh

model:
	$(PYTHON) model/cse_ref.py --check
	bash model/murphi/run.sh

# PLL views
views-pll:
	$(PYTHON) scripts/gen_pll_views.py

# Partition through global placement
agent-synth:
	$(ORFS_AGENT) $(AGENT_RES)/1_synth.odb

agent-place:
	$(ORFS_AGENT) $(AGENT_RES)/3_3_place_gp.odb

agent-check: agent-place
	$(PYTHON) scripts/check_floorplan.py --odb $(AGENT_RES)/3_3_place_gp.odb --config flow/cse_agent/config.mk

# Partition to GDS, its views and its own checks
agent-route:
	$(ORFS_AGENT) $(AGENT_RES)/6_final.gds

# The flow decides whether the routed partition is up to date. The ECO follows
# its database, since the flow merges the GDS again on every call.
$(AGENT_RES)/6_final.odb $(AGENT_RES)/6_final.gds: agent-route ;

# Hold ECO on the routed partition, a flow variant of its own
AGENT_ECO_RES := $(AGENT_WORK)/results/asap7/cse_agent/eco

agent-eco: $(AGENT_ECO_RES)/6_final.gds

$(AGENT_ECO_RES)/6_final.gds: $(AGENT_RES)/6_final.odb flow/cse_agent/eco.tcl
	$(ORFS_AGENT) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/cse_agent/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS_AGENT) FLOW_VARIANT=eco do-6_report do-gds

# Variant that the views and the final checks read
AGENT_VARIANT ?= eco
AGENT_FINAL   := $(AGENT_WORK)/results/asap7/cse_agent/$(AGENT_VARIANT)

agent-views: $(AGENT_WORK)/views/cse_agent_slow.lib

$(AGENT_WORK)/views/cse_agent_slow.lib: $(AGENT_FINAL)/6_final.gds
	AGENT_VARIANT=$(AGENT_VARIANT) NUM_CORES=$(NUM_CORES) bash scripts/agent_views.sh

agent-final-check: $(AGENT_FINAL)/6_final.gds
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --routed --odb $(AGENT_FINAL)/6_final.odb --config flow/cse_agent/config.mk || status=1; \
	$(PYTHON) scripts/slvt_share.py $(AGENT_FINAL)/6_final.v || status=1; \
	$(PYTHON) scripts/agent_clock_skew.py --variant $(AGENT_VARIANT) || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --variant $(AGENT_VARIANT) || status=1; \
	exit $$status

# Top through global placement
top-synth:
	$(ORFS_TOP) $(TOP_RES)/1_2_yosys.v

top-place:
	$(ORFS_TOP) $(TOP_RES)/3_3_place_gp.odb

top-check: top-place
	openroad -python -no_splash -exit scripts/check_top_floorplan.py --odb $(TOP_RES)/3_3_place_gp.odb --config flow/sorotin_cse/config.mk

# Top to GDS, its views and its own checks
top-route: agent-views
	$(ORFS_TOP) $(TOP_RES)/6_final.gds

$(TOP_RES)/6_final.odb: top-route ;

# Routed ECO of the top: slew, setup and hold repair, a flow variant of its own
TOP_ECO_RES := $(TOP_WORK)/results/asap7/sorotin_cse/eco

top-eco: $(TOP_ECO_RES)/6_final.gds

$(TOP_ECO_RES)/6_final.gds: $(TOP_RES)/6_final.odb flow/sorotin_cse/eco.tcl flow/sorotin_cse/grid_trim.tcl flow/sorotin_cse/grid_feed.tcl
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/sorotin_cse/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds

# The routed base with the grid feed alone: eco.tcl with no repair round
TOP_FEED_RES := $(TOP_WORK)/results/asap7/sorotin_cse/feed

top-feed: $(TOP_FEED_RES)/6_final.gds

$(TOP_FEED_RES)/6_final.gds: $(TOP_RES)/6_final.odb flow/sorotin_cse/eco.tcl flow/sorotin_cse/grid_trim.tcl flow/sorotin_cse/grid_feed.tcl
	$(ORFS_TOP) FLOW_VARIANT=feed ECO_ROUNDS=0 run RUN_SCRIPT=$(PROJECT)/flow/sorotin_cse/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS_TOP) FLOW_VARIANT=feed do-6_report do-gds

# Variant that the views, the final checks and sign-off read: the base layout
# with the grid feed, until a routed ECO of the top routes clean
# (runs/top_r7.rst)
TOP_VARIANT ?= feed
TOP_FINAL   := $(TOP_WORK)/results/asap7/sorotin_cse/$(TOP_VARIANT)

$(TOP_RES)/6_final.gds: top-route ;

top-views: $(TOP_FINAL)/6_final.gds
	TOP_VARIANT=$(TOP_VARIANT) bash scripts/top_views.sh

top-final-check: $(TOP_FINAL)/6_final.gds
	status=0; \
	openroad -python -no_splash -exit scripts/check_top_floorplan.py --odb $(TOP_FINAL)/6_final.odb \
	  --config flow/sorotin_cse/config.mk || status=1; \
	$(PYTHON) scripts/slvt_share.py $(TOP_FINAL)/6_final.v $(AGENT_WORK)/views/cse_agent.v || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --level sorotin_cse --netlist $(TOP_FINAL)/6_final.v || status=1; \
	exit $$status

# The placed top's chains, partitions as models of their traced chains
top-scan-place-sim: top-place
	mkdir -p $(TOP_WORK)/scan_sim
	echo "read_db $(TOP_RES)/3_3_place_gp.odb; write_verilog $(TOP_WORK)/scan_sim/3_3_place_gp.v" > $(TOP_WORK)/scan_sim/write_netlist.tcl
	openroad -exit -no_init -threads 1 $(TOP_WORK)/scan_sim/write_netlist.tcl
	$(PYTHON) scripts/scan_shift_sim.py --level sorotin_cse --partitions model --netlist $(TOP_WORK)/scan_sim/3_3_place_gp.v

# Constraints and taps before routing
early: agent-place top-synth
	signoff run signoff/cse_agent.toml --early $(AGENT_RES)/3_3_place_gp.odb
	signoff run signoff/sorotin_cse.toml --early $(TOP_RES)/1_2_yosys.v

# What CI runs
ci-function:
	signoff run signoff/sorotin_cse.toml --only lock,design,bench,mutants
	signoff run signoff/cse_agent.toml --only lock,design,bench,mutants

ci-flow: agent-check early

ci:
	bash scripts/ci_checks.sh

# Full sign-off of every level
signoff: agent-views agent-final-check top-views top-final-check
	-signoff run signoff/cse_agent_eco.toml
	-signoff run signoff/sorotin_cse.toml -D variant=$(TOP_VARIANT)
	$(MAKE) flatchecks

# The project's own checks across both levels
flatchecks:
	status=0; \
	$(PYTHON) scripts/flat_timing.py --design sorotin_cse || status=1; \
	$(PYTHON) scripts/flat_skew.py --design sorotin_cse || status=1; \
	$(PYTHON) scripts/pll_supply_drop.py || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/cse_agent $(BUILD)/sorotin_cse $(BUILD)/signoff
