# Sorotin-CSE build

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
PROJECT      := $(CURDIR)
BUILD        := $(PROJECT)/build
NUM_CORES    ?= 6
# Thread count of each level's flow calls; both follow NUM_CORES unless given.
# The partition's signed-off layout came from 8 threads; its flow repeats byte
# for byte at the same count (runs r15 and r17).
AGENT_CORES  ?= $(NUM_CORES)
TOP_CORES    ?= $(NUM_CORES)
PYTHON       ?= python3
SUBMAKE      := $(MAKE) --no-print-directory
export TMPDIR ?= /tmp
export FLOW_HOME

AGENT_WORK    := $(BUILD)/cse_agent
AGENT_RES     := $(AGENT_WORK)/results/asap7/cse_agent/base
AGENT_ECO_RES := $(AGENT_WORK)/results/asap7/cse_agent/eco
TOP_WORK      := $(BUILD)/sorotin_cse
TOP_RES       := $(TOP_WORK)/results/asap7/sorotin_cse/base
TOP_FEED_RES  := $(TOP_WORK)/results/asap7/sorotin_cse/feed
TOP_ECO_RES   := $(TOP_WORK)/results/asap7/sorotin_cse/eco

# Variants that the views, the final checks and sign-off read
# The top's hold ECO (variant eco) routes clean since run top-r12; TOP_VARIANT
# = feed takes the routed base with the grid feed alone.
AGENT_VARIANT ?= eco
TOP_VARIANT   ?= eco
AGENT_FINAL   := $(AGENT_WORK)/results/asap7/cse_agent/$(AGENT_VARIANT)
TOP_FINAL     := $(TOP_WORK)/results/asap7/sorotin_cse/$(TOP_VARIANT)
AGENT_VIEWS_DONE := $(AGENT_WORK)/views/cse_agent_views.txt
TOP_VIEWS_DONE   := $(TOP_WORK)/views/sorotin_cse_views.txt

ORFS_AGENT   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT)/flow/cse_agent/config.mk WORK_HOME=$(AGENT_WORK) NUM_CORES=$(AGENT_CORES)
ORFS_TOP     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT)/flow/sorotin_cse/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

# Stage stamps
# Every flow call goes through scripts/stage_stamps.py. It compares a hash of
# each stage's inputs (files by content, tools, NUM_CORES, variant) with the
# stamp of the stage's last build, dates the current stages in build order and
# removes the stale ones, so that make's date comparisons follow content. Under
# make -n and -q it ages stale outputs instead of removing them.
make_flags := $(firstword -$(MAKEFLAGS))
STAMP_MODE := $(if $(findstring q,$(make_flags)),--question,$(if $(findstring n,$(make_flags)),--dry-run))
STAMPS     := $(PYTHON) scripts/stage_stamps.py --cores $(NUM_CORES) \
              --agent-cores $(AGENT_CORES) --top-cores $(TOP_CORES) \
              --agent-variant $(AGENT_VARIANT) --top-variant $(TOP_VARIANT)
STAMP_RUN  := $(STAMPS) run $(STAMP_MODE)

.PHONY: help lint bench model views-pll agent-synth agent-place agent-check agent-route agent-eco agent-views \
        agent-final-check top-synth top-place top-check top-route top-feed top-eco top-views top-final-check \
        top-scan-place-sim views early ci-function ci-flow ci signoff flatchecks stamps-adopt stamps-status clean

help:
	@echo "targets: lint bench model agent-place agent-check top-place top-check early ci"
	@echo "         agent-route agent-eco agent-views top-route top-feed top-eco top-views views"
	@echo "         agent-final-check top-final-check flatchecks signoff stamps-status stamps-adopt LEVEL=..."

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

# Partition through global placement, and to GDS
agent-synth: $(AGENT_RES)/1_synth.odb
agent-place: $(AGENT_RES)/3_3_place_gp.odb
agent-route: $(AGENT_RES)/6_final.gds

$(AGENT_RES)/1_synth.odb $(AGENT_RES)/3_3_place_gp.odb $(AGENT_RES)/6_final.gds: flow/cse_agent/config.mk
	+$(STAMP_RUN) cse_agent $@ -- $(ORFS_AGENT) $@

agent-check: agent-place
	$(PYTHON) scripts/check_floorplan.py --odb $(AGENT_RES)/3_3_place_gp.odb --config flow/cse_agent/config.mk

# Hold ECO on the routed partition, a flow variant of its own
agent-eco: $(AGENT_ECO_RES)/6_final.gds

$(AGENT_ECO_RES)/6_final.gds: $(AGENT_RES)/6_final.gds
	+$(STAMP_RUN) cse_agent $@ -- \
	  $(ORFS_AGENT) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/cse_agent/eco.tcl RUN_LOG_NAME_STEM=6_eco
	+$(STAMP_RUN) cse_agent $@ -- $(ORFS_AGENT) FLOW_VARIANT=eco do-6_report do-gds

# Partition views, read back before they count as written
agent-views: $(AGENT_VIEWS_DONE)

$(AGENT_VIEWS_DONE): $(AGENT_FINAL)/6_final.gds
	+$(STAMP_RUN) cse_agent $@ -- env AGENT_VARIANT=$(AGENT_VARIANT) NUM_CORES=$(AGENT_CORES) bash scripts/write_views.sh cse_agent

# Top through global placement, and to GDS on the partition's views
# Synthesis keeps the partition a black box, so it runs before the views exist.
top-synth: $(TOP_RES)/1_2_yosys.v
top-place: $(TOP_RES)/3_3_place_gp.odb
top-route: $(TOP_RES)/6_final.gds

$(TOP_RES)/1_2_yosys.v: flow/sorotin_cse/config.mk
	+$(STAMP_RUN) sorotin_cse $@ -- $(ORFS_TOP) $@

$(TOP_RES)/3_3_place_gp.odb $(TOP_RES)/3_place.odb $(TOP_RES)/6_final.gds: flow/sorotin_cse/config.mk $(AGENT_VIEWS_DONE)
	+$(STAMP_RUN) sorotin_cse $@ -- $(ORFS_TOP) $@

top-check: $(TOP_RES)/3_place.odb
	TOP_ODB=$< openroad -python -no_splash -exit scripts/check_top_floorplan.py

# The placed top's chains, partitions as models of their traced chains
top-scan-place-sim: top-place
	mkdir -p $(TOP_WORK)/scan_sim
	echo "read_db $(TOP_RES)/3_3_place_gp.odb; write_verilog $(TOP_WORK)/scan_sim/3_3_place_gp.v" > $(TOP_WORK)/scan_sim/write_netlist.tcl
	openroad -exit -no_init -threads 1 $(TOP_WORK)/scan_sim/write_netlist.tcl
	$(PYTHON) scripts/scan_shift_sim.py --level sorotin_cse --partitions model --netlist $(TOP_WORK)/scan_sim/3_3_place_gp.v

# The routed base with the grid feed alone: eco.tcl with no repair round
top-feed: $(TOP_FEED_RES)/6_final.gds

$(TOP_FEED_RES)/6_final.gds: $(TOP_RES)/6_final.gds
	+$(STAMP_RUN) sorotin_cse $@ -- $(ORFS_TOP) FLOW_VARIANT=feed ECO_ROUNDS=0 \
	  run RUN_SCRIPT=$(PROJECT)/flow/sorotin_cse/eco.tcl RUN_LOG_NAME_STEM=6_eco
	+$(STAMP_RUN) sorotin_cse $@ -- $(ORFS_TOP) FLOW_VARIANT=feed do-6_report do-gds

# Routed hold ECO of the top, a flow variant of its own
# Its hold paths come from flat timing with the partition's final layout,
# whose content reaches the stamps through the partition's views.
top-eco: $(TOP_ECO_RES)/6_final.gds

$(TOP_ECO_RES)/6_final.gds: $(TOP_RES)/6_final.gds $(AGENT_FINAL)/6_final.gds
	+$(STAMP_RUN) sorotin_cse $@ -- \
	  $(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/sorotin_cse/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_AGENT_NETLIST=$(AGENT_FINAL)/6_final.v ECO_AGENT_SPEF=$(AGENT_FINAL)/6_final.spef
	+$(STAMP_RUN) sorotin_cse $@ -- $(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds

# Top views, read back before they count as written
top-views: $(TOP_VIEWS_DONE)

$(TOP_VIEWS_DONE): $(TOP_FINAL)/6_final.gds $(AGENT_VIEWS_DONE)
	+$(STAMP_RUN) sorotin_cse $@ -- env TOP_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) bash scripts/write_views.sh sorotin_cse

views: agent-views top-views

# Own checks on the final layouts
AGENT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --routed --odb $(AGENT_FINAL)/6_final.odb \
                        --config flow/cse_agent/config.mk
AGENT_SLVT_CHECK      = $(PYTHON) scripts/slvt_share.py $(AGENT_FINAL)/6_final.v
AGENT_SKEW_CHECK      = $(PYTHON) scripts/agent_clock_skew.py --variant $(AGENT_VARIANT)
AGENT_SCAN_CHECK      = $(PYTHON) scripts/scan_shift_sim.py --variant $(AGENT_VARIANT)
TOP_FLOORPLAN_CHECK   = TOP_ODB=$(TOP_FINAL)/6_final.odb openroad -python -no_splash -exit scripts/check_top_floorplan.py
SLVT_CHECK            = $(PYTHON) scripts/slvt_share.py $(TOP_FINAL)/6_final.v $(AGENT_FINAL)/6_final.v
TOP_SCAN_CHECK        = $(PYTHON) scripts/scan_shift_sim.py --level sorotin_cse --netlist $(TOP_FINAL)/6_final.v \
                        --agent-netlist $(AGENT_FINAL)/6_final.v
# Flat timing reads the top from its sign-off folder and the partition from its
# final layout, whose one extraction serves both corners.
FLAT_TIMING_CHECK     = $(PYTHON) scripts/flat_timing.py --design sorotin_cse \
                        --netlist cse_agent=$(AGENT_FINAL)/6_final.v --spef cse_agent=$(AGENT_FINAL)/6_final.spef
FLAT_SKEW_CHECK       = $(PYTHON) scripts/flat_skew.py --design sorotin_cse
PLL_DROP_CHECK        = $(PYTHON) scripts/pll_supply_drop.py
XCHECK                = $(PYTHON) scripts/xcheck.py

agent-final-check: $(AGENT_FINAL)/6_final.gds
	status=0; \
	$(AGENT_FLOORPLAN_CHECK) || status=1; \
	$(AGENT_SLVT_CHECK) || status=1; \
	$(AGENT_SKEW_CHECK) || status=1; \
	$(AGENT_SCAN_CHECK) || status=1; \
	exit $$status

top-final-check: $(TOP_FINAL)/6_final.gds $(AGENT_FINAL)/6_final.gds
	status=0; \
	$(TOP_FLOORPLAN_CHECK) || status=1; \
	$(SLVT_CHECK) || status=1; \
	$(TOP_SCAN_CHECK) || status=1; \
	exit $$status

# The project's own checks across both levels, after the top's sign-off run
flatchecks:
	status=0; \
	$(FLAT_TIMING_CHECK) || status=1; \
	$(FLAT_SKEW_CHECK) || status=1; \
	$(PLL_DROP_CHECK) || status=1; \
	exit $$status

# Constraints and taps before routing
early: agent-place top-synth
	signoff run signoff/cse_agent.toml --early $(AGENT_RES)/3_3_place_gp.odb --out $(BUILD)/signoff/early_cse_agent
	signoff run signoff/sorotin_cse.toml --early $(TOP_RES)/1_2_yosys.v --out $(BUILD)/signoff/early_sorotin_cse

# What CI runs
ci-function:
	signoff run signoff/sorotin_cse.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function_sorotin_cse
	signoff run signoff/cse_agent.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function_cse_agent

ci-flow: agent-check early

ci:
	bash scripts/ci_checks.sh

# Full sign-off of every level
# Every check runs, whatever an earlier step gave, and the verdicts close the
# run. A build step waits for the build that it needs. Steps that share no
# input run side by side: the top's synthesis (its partitions are black boxes)
# beside the partition's build, the partition's sign-off and checks beside the
# top's build, and the top's sign-off (with the checks that read its folder)
# beside the top's other checks. Each flow call keeps its level's thread count
# (AGENT_CORES, TOP_CORES).
# The top's sign-off starts only once the partition's has ended: its levels,
# power and IR checks read the partition's report.json, which a partition
# sign-off removes when it starts (on r16's second make, with every build
# current, the two started together and the top's read no report).
SIGNOFF_OUT := $(BUILD)/signoff
VERDICTS    := $(SIGNOFF_OUT)/verdicts.txt

# Run one step with its log, and note its verdict beside the last line that it
# printed. A signoff run passes only on SIGNOFF PASS. A build step is skipped
# once the build that it needs, $(3), has failed, to avoid running that again.
signoff_step = echo "signoff: === $(1)"; \
	start=$$SECONDS; \
	if [ -n "$(3)" ] && awk '$$1 == "$(3)" && $$2 != "PASS" {found = 1} END {exit !found}' $(VERDICTS); then \
	  echo "skipped, since $(3) failed" | tee $(SIGNOFF_OUT)/logs/$(1).log; \
	  status=1; \
	else \
	  $(2) 2>&1 | tee $(SIGNOFF_OUT)/logs/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	fi; \
	last=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_OUT)/logs/$(1).log | tail -n 1); \
	verdict=PASS; \
	if [ $$status -ne 0 ]; then verdict=FAIL; fi; \
	if [[ "$(1)" == signoff-* && "$$last" != "SIGNOFF PASS"* ]]; then verdict=FAIL; fi; \
	printf '%-22s %-4s %6d s  %s\n' "$(1)" $$verdict $$((SECONDS - start)) "$$last" >> $(VERDICTS)

signoff:
	@rm -rf $(SIGNOFF_OUT)/logs $(VERDICTS)
	@mkdir -p $(SIGNOFF_OUT)/logs
	@( $(call signoff_step,synth-sorotin_cse,$(SUBMAKE) top-synth) ) & synth=$$!; \
	$(call signoff_step,build-cse_agent,$(SUBMAKE) agent-eco); \
	$(call signoff_step,views-cse_agent,$(SUBMAKE) agent-views,build-cse_agent); \
	wait $$synth; \
	( $(call signoff_step,signoff-cse_agent_eco,signoff run signoff/cse_agent_eco.toml --out $(SIGNOFF_OUT)/cse_agent_eco) ) & agent_signoff=$$!; \
	( $(call signoff_step,floorplan-cse_agent,$(AGENT_FLOORPLAN_CHECK)); \
	  $(call signoff_step,slvt-cse_agent,$(AGENT_SLVT_CHECK)); \
	  $(call signoff_step,skew-cse_agent,$(AGENT_SKEW_CHECK)); \
	  $(call signoff_step,scan-cse_agent,$(AGENT_SCAN_CHECK)) ) & agent=$$!; \
	$(call signoff_step,build-sorotin_cse,$(SUBMAKE) $(TOP_FINAL)/6_final.gds,views-cse_agent); \
	$(call signoff_step,views-sorotin_cse,$(SUBMAKE) top-views,build-sorotin_cse); \
	( $(call signoff_step,floorplan-sorotin_cse,$(TOP_FLOORPLAN_CHECK)); \
	  $(call signoff_step,slvt-both-levels,$(SLVT_CHECK)); \
	  $(call signoff_step,scan-sorotin_cse,$(TOP_SCAN_CHECK)); \
	  $(call signoff_step,four-state,$(XCHECK)) ) & checks=$$!; \
	wait $$agent_signoff; \
	( $(call signoff_step,signoff-sorotin_cse,signoff run signoff/sorotin_cse.toml -D variant=$(TOP_VARIANT) --out $(SIGNOFF_OUT)/sorotin_cse); \
	  $(call signoff_step,flat-timing,$(FLAT_TIMING_CHECK)); \
	  $(call signoff_step,flat-skew,$(FLAT_SKEW_CHECK)); \
	  $(call signoff_step,pll-supply-drop,$(PLL_DROP_CHECK)) ) & top=$$!; \
	wait $$agent; wait $$checks; wait $$top
	@echo "signoff: verdicts (logs in $(SIGNOFF_OUT)/logs)"; \
	cat $(VERDICTS); \
	failed=$$(awk '$$2 != "PASS"' $(VERDICTS) | wc -l); \
	total=$$(wc -l < $(VERDICTS)); \
	if [ $$failed -eq 0 ]; then echo "MAKE SIGNOFF PASS: $$total steps"; \
	else echo "MAKE SIGNOFF FAIL: $$failed of $$total steps failed"; exit 1; fi

# Stamp a build that is known to match its present inputs
stamps-adopt:
	@if [ -z "$(LEVEL)" ]; then echo "stamps-adopt: give LEVEL=cse_agent or LEVEL=sorotin_cse"; exit 1; fi
	$(STAMPS) adopt $(LEVEL)

stamps-status:
	$(STAMPS) status

clean:
	rm -rf $(BUILD)/cse_agent $(BUILD)/sorotin_cse $(BUILD)/signoff $(BUILD)/stage_hashes.json

# Bring the build's dates in line with its stamps before make compares them
# The top waits for the partition while the partition's views are to be built.
goals        := $(or $(MAKECMDGOALS),help)
agent_goals  := agent-% top-place top-check top-route top-feed top-eco top-views top-final-check top-scan-place-sim \
                views signoff early ci-flow $(BUILD)/%
top_goals    := top-% views signoff early ci-flow $(TOP_WORK)/%
stamp_levels := $(if $(filter $(agent_goals),$(goals)),cse_agent) $(if $(filter $(top_goals),$(goals)),sorotin_cse)
ifneq ($(strip $(stamp_levels)),)
  $(shell $(STAMPS) sync $(STAMP_MODE) $(stamp_levels) >&2)
  ifneq ($(.SHELLSTATUS),0)
    $(error the build's stage stamps could not be brought in line, see above)
  endif
endif
