# Sunlight-HSW build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

# Levels and tools
LEVEL ?= hsw_partition
LEVELS := hsw_partition
BUILD ?= build
DESIGNS ?= designs
THREADS ?= 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

# Keep tool temporaries short, since yosys-abc hangs on a long TMPDIR
export TMPDIR := /tmp
export TERM ?= xterm

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
ROUTE_THREADS := 8
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit
YOSYS := yosys -c
SIGNOFF := signoff

# Tool versions, kit path and thread count, part of every stage's key
TOOL_KEY := $(shell openroad -version 2>&1; yosys -V 2>&1; echo $(PLATFORM_DIR) $(THREADS))

# Macros that the kit ships without layout
GDS_ALLOW_EMPTY := fake.*

# Design description of a level, designs/LEVEL.json or else the project's design.json
design_json = $(if $(wildcard $(DESIGNS)/$(1).json),$(DESIGNS)/$(1).json,design.json)

# RTL files of a level, from its design description
rtl_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(call design_json,$(1))")); print(" ".join(d["files"]))' 2>/dev/null)

# Stage inputs: the previous stage's stamp, the scripts and the constraints
common_tcl = flow/common/setup.tcl $(wildcard flow/$(1)/setup.tcl)
synth_inputs = $(call design_json,$(1)) $(call rtl_files,$(1)) $(call common_tcl,$(1)) flow/common/synth.tcl
floorplan_inputs = $(BUILD)/$(1)/1_synth.stamp $(call common_tcl,$(1)) flow/common/floorplan.tcl \
  $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/power.tcl flow/$(1)/scan.tcl) \
  flow/scripts/scan_insert.tcl $(wildcard constraints/$(1)*.sdc)
place_inputs = $(BUILD)/$(1)/2_floorplan.stamp $(call common_tcl,$(1)) flow/common/place.tcl \
  $(wildcard flow/$(1)/scan.tcl) flow/scripts/scan_insert.tcl $(wildcard constraints/$(1)*.sdc)
tree_inputs = $(call common_tcl,$(1)) $(wildcard flow/$(1)/scan.tcl) $(wildcard constraints/$(1)*.sdc)
cts_inputs = $(BUILD)/$(1)/3_place.stamp flow/common/cts.tcl flow/scripts/clock_tree.tcl $(call tree_inputs,$(1))
global_route_inputs = $(BUILD)/$(1)/4_cts.stamp flow/common/global_route.tcl $(call tree_inputs,$(1))
route_inputs = $(BUILD)/$(1)/5_1_global_route.stamp flow/common/route.tcl $(call tree_inputs,$(1))
eco_plan_inputs = $(BUILD)/$(1)/5_2_route.stamp flow/common/eco_plan.tcl $(call tree_inputs,$(1))
eco_inputs = $(BUILD)/$(1)/5_3_eco_plan.stamp flow/common/eco.tcl flow/common/eco_plan.tcl flow/common/eco_rounds.sh \
  $(call tree_inputs,$(1))
final_inputs = $(BUILD)/$(1)/5_3_eco.stamp flow/common/final.tcl $(call tree_inputs,$(1))
gds_inputs = $(BUILD)/$(1)/6_final.stamp flow/common/gds.py
views_inputs = $(BUILD)/$(1)/6_final.stamp flow/common/views.tcl flow/scripts/clock_tree.tcl $(call tree_inputs,$(1))

# Run a stage only when the hash of its inputs differs from its stamp.
# A stopped make leaves its tool running, and that tool still writes the
# level's folder and log, so a second run there would mix two results. The
# tool inherits the folder's lock, so a second run waits until it ends.
# Each run writes its key and the digest of every input beside its log. The
# key chains through the earlier stamps, so two runs with different keys had
# different inputs. Inputs edited while the stage runs leave no stamp.
# With STAGE_QUERY set, a stage only says whether it would run.
# Arguments: level, stage, input files, output file, command.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@exec 9>>$(BUILD)/$(1)/logs/run.lock; \
	if ! flock -n 9; then \
	  echo "$(1) $(2): waiting for another run that writes $(BUILD)/$(1)"; \
	  flock 9; \
	fi; \
	key=$$( { cat $(3); echo '$(TOOL_KEY)'; } | sha256sum | cut -c1-16 ); \
	stamp=$(BUILD)/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ -f $(4) ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "$(1) $(2): inputs unchanged since the last run, kept"; \
	elif [ -n "$(STAGE_QUERY)" ]; then \
	  echo "$(1) $(2): inputs changed, would run"; \
	else \
	  echo "$(1) $(2): running with key $$key, log in $(BUILD)/$(1)/logs/$(2).log"; \
	  rm -f $$stamp; \
	  { echo "key $$key"; echo 'tools $(TOOL_KEY)'; sha256sum $(3); } > $(BUILD)/$(1)/logs/$(2).inputs.txt; \
	  start=$$(date +%s); \
	  if ! env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(5) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log \
	    | { grep --line-buffered -E '^(flow>|\[ERROR|Error|ERROR)' || true; }; then \
	    echo "$(1) $(2): failed, last lines of the log:"; tail -25 $(BUILD)/$(1)/logs/$(2).log; exit 1; \
	  fi; \
	  end_key=$$( { cat $(3); echo '$(TOOL_KEY)'; } | sha256sum | cut -c1-16 ); \
	  if [ "$$end_key" != "$$key" ]; then \
	    echo "$(1) $(2): inputs changed during the run, no stamp written"; exit 1; \
	  fi; \
	  echo $$key > $$stamp; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stages of the current level
.PHONY: synth floorplan place cts global-route route eco final gds views check-floorplan early clean
synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place: place-$(LEVEL)
cts: cts-$(LEVEL)
global-route: global-route-$(LEVEL)
route: route-$(LEVEL)
eco: eco-$(LEVEL)
final: final-$(LEVEL)
gds: gds-$(LEVEL)
views: views-$(LEVEL)
check-floorplan: check-floorplan-$(LEVEL)
early: early-$(LEVEL)
clean: clean-$(LEVEL)

# Synthesis
.PHONY: synth-%
synth-%:
	$(call run_stage,$*,1_synth,$(call synth_inputs,$*),$(BUILD)/$*/1_synth.v,\
	  RTL_FILES="$(call rtl_files,$*)" $(YOSYS) flow/common/synth.tcl)

# Floorplan, macros, pins, taps, power grid and scan flops
.PHONY: floorplan-%
floorplan-%: synth-%
	$(call run_stage,$*,2_floorplan,$(call floorplan_inputs,$*),$(BUILD)/$*/2_floorplan.odb,\
	  $(OPENROAD) flow/common/floorplan.tcl)

# Global placement, scan stitching, repair and legalization
.PHONY: place-%
place-%: floorplan-%
	$(call run_stage,$*,3_place,$(call place_inputs,$*),$(BUILD)/$*/3_place.odb,\
	  $(OPENROAD) flow/common/place.tcl)

# Clock tree, then setup and hold repair with propagated clocks
.PHONY: cts-%
cts-%: place-%
	$(call run_stage,$*,4_cts,$(call cts_inputs,$*),$(BUILD)/$*/4_cts.odb,\
	  $(OPENROAD) flow/common/cts.tcl)

# Global route, repair on the routed wires, and antennas
.PHONY: global-route-%
global-route-%: cts-%
	$(call run_stage,$*,5_1_global_route,$(call global_route_inputs,$*),$(BUILD)/$*/5_1_global_route.odb,\
	  $(OPENROAD) flow/common/global_route.tcl)

# Detailed route, whose result depends on the thread count, so that is fixed
.PHONY: route-%
route-%: global-route-%
	$(call run_stage,$*,5_2_route,$(call route_inputs,$*),$(BUILD)/$*/5_2_route.odb,\
	  THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/common/route.tcl)

# Engineering change on the routed database for the last slew and hold
# misses: a plan from the extracted wires, then the edits, routed again on
# the detailed router's threads. A second round times the routed result
# again and mends what the route moved.
ECO_COMMANDS = ROUTE_COMMAND='THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE)' TIMING_COMMAND='$(OPENROAD)' \
  bash flow/common/eco_rounds.sh
.PHONY: eco-plan-% eco-%
eco-plan-%: route-%
	$(call run_stage,$*,5_3_eco_plan,$(call eco_plan_inputs,$*),$(BUILD)/$*/5_3_eco_plan.txt,\
	  $(OPENROAD) flow/common/eco_plan.tcl)

eco-%: eco-plan-%
	$(call run_stage,$*,5_3_eco,$(call eco_inputs,$*),$(BUILD)/$*/5_3_eco.odb,\
	  $(ECO_COMMANDS))

# Fill, final database, netlist, DEF and parasitics
.PHONY: final-%
final-%: eco-%
	$(call run_stage,$*,6_final,$(call final_inputs,$*),$(BUILD)/$*/6_final.odb,\
	  $(OPENROAD) flow/common/final.tcl)

# GDS stream, with empty cells allowed for macros that have no layout
.PHONY: gds-%
gds-%: final-%
	$(call run_stage,$*,6_gds,$(call gds_inputs,$*),$(BUILD)/$*/6_final.gds,\
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON) flow/common/gds.py)

# Abstract and timing views, one corner a session
.PHONY: views-%
views-%: final-%
	$(call run_stage,$*,6_views_slow,$(call views_inputs,$*),$(BUILD)/$*/views/$*_slow.lib,\
	  VIEW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$*,6_views_typical,$(call views_inputs,$*),$(BUILD)/$*/views/$*_typical.lib,\
	  VIEW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$*,6_views_fast,$(call views_inputs,$*),$(BUILD)/$*/views/$*_fast.lib,\
	  VIEW_CORNER=fast $(OPENROAD) flow/common/views.tcl)

# Sign-off of both closures and of release 1.1. The four-state simulations
# of both releases' sources run first, and a failure there ends the target
# at once, since no layout of such sources can be signed off. The frozen
# partition's sign-off and its change on the updated kit then run beside
# the frozen top's build, which needs only the partition's views and
# layout. The frozen top's sign-off runs beside the top's change, and
# release 1.1's change starts as soon as that change ends. Its sign-off then
# runs beside the checks that remain. Every layout step runs even after a
# failure, and the target fails at the end if any did.
SIGNOFF_REMAINING := check-flat-timing check-level-report check-abstract signoff-eco-hsw_top check-flat-timing-eco \
  check-level-report-eco

.PHONY: signoff signoff-hsw_partition signoff-hsw_top signoff-remaining signoff-release-1.1
signoff:
	@failed=""; \
	start=$$(date +%s); \
	echo "signoff: four-state simulation of both releases"; \
	$(MAKE) --no-print-directory -k check-fourstate check-fourstate-warp-stall \
	  || { echo "signoff: failed: check-fourstate-or-check-fourstate-warp-stall"; exit 1; }; \
	echo "signoff: the partition's sign-off and change beside the top's build"; \
	$(MAKE) --no-print-directory -k -j 2 signoff-hsw_partition signoff-eco-hsw_partition gds-hsw_top \
	  || failed="$$failed signoff-hsw_partition-or-signoff-eco-hsw_partition-or-gds-hsw_top"; \
	echo "signoff: the top's sign-off beside its change, then release 1.1's change"; \
	$(MAKE) --no-print-directory -k -j 3 signoff-hsw_top top-eco warp-stall \
	  || failed="$$failed signoff-hsw_top-or-top-eco-or-warp-stall"; \
	echo "signoff: release 1.1's sign-off beside the remaining checks"; \
	$(MAKE) --no-print-directory -k -j 2 signoff-release-1.1 signoff-remaining \
	  || failed="$$failed signoff-release-1.1-or-signoff-remaining"; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check of both closures and of release 1.1 passed"

# Checks across the levels and the top change's sign-off, one after the other
signoff-remaining:
	@failed=""; \
	for step in $(SIGNOFF_REMAINING); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Release 1.1's sign-off, then its flat timing and level report
signoff-release-1.1:
	$(MAKE) --no-print-directory signoff-warp-stall
	$(MAKE) --no-print-directory check-flat-timing-warp-stall
	$(MAKE) --no-print-directory check-level-report-warp-stall

signoff-hsw_partition: gds-hsw_partition views-hsw_partition check-floorplan-hsw_partition
	$(MAKE) check-scan-partition SCAN_PARTITION_NETLIST=$(BUILD)/hsw_partition/6_final.v
	$(SIGNOFF) run signoff/hsw_partition.toml -j $(THREADS)

signoff-hsw_top: gds-hsw_top check-floorplan-top
	$(MAKE) check-scan-top
	$(SIGNOFF) run signoff/hsw_top.toml -j $(THREADS)

# Floorplan and scan targets on the placed level
.PHONY: check-floorplan-%
check-floorplan-%: place-%
	env LEVEL=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) flow/scripts/check_floorplan.tcl

# Constraints and taps before routing
.PHONY: early-%
early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/3_place.odb

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# Continuous integration: sources, bench and mutants of both levels, the
# partition through placement, the constraints of both levels, the patched
# sources and bench of release 1.1, the four-state simulation of both
# releases, and the kit rules deck on faulty and clean layouts
.PHONY: ci ci-bench-hsw_partition ci-bench-hsw_top ci-flow ci-top ci-warp-stall ci-fourstate ci-kit-rules
CI_JOBS ?= 4

ci:
	$(MAKE) -j 4 --output-sync=line ci-bench-hsw_partition ci-bench-hsw_top ci-flow ci-top ci-warp-stall ci-fourstate \
	  ci-kit-rules
	@echo "ci: 7 passed, 0 failed"

ci-bench-hsw_partition:
	$(SIGNOFF) run signoff/hsw_partition.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/hsw_partition.ci

ci-bench-hsw_top:
	$(SIGNOFF) run signoff/hsw_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/hsw_top.ci

ci-flow:
	$(MAKE) place-hsw_partition check-floorplan-hsw_partition early-hsw_partition

ci-top:
	$(MAKE) early-hsw_top-synth

# The change's corners read the updated kit, which the kit update writes
ci-warp-stall:
	$(MAKE) kit-update warp-stall-source
	$(SIGNOFF) run signoff/hsw_top_warp_stall.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff/hsw_top_warp_stall.ci

ci-fourstate:
	$(MAKE) check-fourstate check-fourstate-warp-stall

ci-kit-rules:
	$(MAKE) check-kit-rules-test

# Protocol models
-include model/model.mk

# Top-level rules
-include flow/hsw_top/top.mk

# Project checks
-include checks/checks.mk

# Abstract of the partition against its layout
-include checks/abstract.mk

# Layout pictures
-include flow/pictures.mk

# Kit update for the change on the updated kit
-include flow/eco/kit_update.mk

# Change on the updated kit
-include flow/eco/eco.mk

# Capacitance of the updated kit on one placed and one routed net
-include checks/kit_rc/kit_rc.mk

# Hand-off views of both levels and closures
-include flow/handoff.mk

# Release 1.1, the warp port stall counter
-include flow/eco/warp_stall.mk

# Release 1.1 layout, the warp port stall counter on the top's change
-include flow/eco/warp_stall_eco.mk
