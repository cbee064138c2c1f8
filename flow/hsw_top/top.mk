# Top-level rules
# Included at the end of the main Makefile

TOP_DESIGN := design.json
top_rtl_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))' 2>/dev/null)

# Views of the hardened partition, from its own build unless a trial names another folder
export PARTITION_VIEWS ?= $(BUILD)/hsw_partition/views
partition_view_files := $(PARTITION_VIEWS)/hsw_partition.lef $(PARTITION_VIEWS)/hsw_partition_slow.lib \
  $(PARTITION_VIEWS)/hsw_partition_fast.lib

# Stop with a plain message while a view is missing
define check_partition_views
	@for view in $(partition_view_files); do \
	  if [ ! -f $$view ]; then \
	    echo "hsw_top: $$view is missing; run make views-hsw_partition, or name other views in PARTITION_VIEWS"; \
	    exit 1; \
	  fi; \
	done
endef

# Stage inputs of the top, the partition's views among them
top_synth_inputs := $(TOP_DESIGN) $(top_rtl_files) $(call common_tcl,hsw_top) flow/hsw_top/synth.tcl
top_floorplan_inputs = $(call floorplan_inputs,hsw_top) $(partition_view_files)
top_place_inputs = $(BUILD)/hsw_top/2_floorplan.stamp $(call common_tcl,hsw_top) flow/hsw_top/place.tcl \
  flow/hsw_top/scan.tcl flow/scripts/scan_insert.tcl constraints/hsw_top.sdc $(partition_view_files)

# Synthesis with the hardened partition as a black box
.PHONY: synth-hsw_top
synth-hsw_top:
	$(call run_stage,hsw_top,1_synth,$(top_synth_inputs),$(BUILD)/hsw_top/1_synth.v,\
	  RTL_FILES="--blackboxed-module hsw_partition $(top_rtl_files)" $(YOSYS) flow/hsw_top/synth.tcl)

# Floorplan on the partition's abstract, built first unless a trial names other views
.PHONY: floorplan-hsw_top
floorplan-hsw_top: synth-hsw_top $(if $(filter $(BUILD)/hsw_partition/views,$(PARTITION_VIEWS)),views-hsw_partition)
	$(check_partition_views)
	$(call run_stage,hsw_top,2_floorplan,$(top_floorplan_inputs),$(BUILD)/hsw_top/2_floorplan.odb,\
	  $(OPENROAD) flow/common/floorplan.tcl)

# Placement with the top's own scan chains and input checks
.PHONY: place-hsw_top
place-hsw_top: floorplan-hsw_top
	$(check_partition_views)
	$(call run_stage,hsw_top,3_place,$(top_place_inputs),$(BUILD)/hsw_top/3_place.odb,\
	  $(OPENROAD) flow/hsw_top/place.tcl)

# Constraints before the layout, on the synthesized netlist
.PHONY: early-hsw_top-synth
early-hsw_top-synth: synth-hsw_top
	$(SIGNOFF) run signoff/hsw_top.toml --early $(BUILD)/hsw_top/1_synth.v

# Constraints and taps on the placed top, with the same partition views
.PHONY: early-hsw_top
early-hsw_top: place-hsw_top
	$(SIGNOFF) run signoff/hsw_top.toml -j $(THREADS) -D partition_views=$(PARTITION_VIEWS) \
	  --early $(BUILD)/hsw_top/3_place.odb

# Floorplan and placement checks of the top
.PHONY: check-floorplan-top
check-floorplan-top: place-hsw_top
	env LEVEL=hsw_top BUILD_DIR=$(BUILD)/hsw_top $(OPENROAD) flow/scripts/check_floorplan_top.tcl
	$(PYTHON) flow/hsw_top/power_sources.py --check --points $(BUILD)/hsw_top/reports/power_sources.toml

# Copy the grid's M9 feed points into the top's sign-off configuration
.PHONY: power-sources
power-sources: floorplan-hsw_top
	$(PYTHON) flow/hsw_top/power_sources.py --points $(BUILD)/hsw_top/reports/power_sources.toml

# Back end of the top, on the routed partition's views and layout
export PARTITION_GDS ?= $(BUILD)/hsw_partition/6_final.gds
top_tree_inputs = $(call tree_inputs,hsw_top) $(partition_view_files) $(PARTITION_VIEWS)/hsw_partition_clock.txt
top_cts_inputs = $(BUILD)/hsw_top/3_place.stamp flow/hsw_top/cts.tcl flow/scripts/clock_tree.tcl $(top_tree_inputs)

# Clock trees: the core clock's trunk to the centre, the partitions' branch
# balanced to their own trees, and the register files on the leaves
.PHONY: cts-hsw_top
cts-hsw_top: place-hsw_top
	$(check_partition_views)
	$(call run_stage,hsw_top,4_cts,$(top_cts_inputs),$(BUILD)/hsw_top/4_cts.odb,\
	  $(OPENROAD) flow/hsw_top/cts.tcl)

# Routing and the final database with the common scripts
.PHONY: global-route-hsw_top route-hsw_top eco-plan-hsw_top eco-hsw_top final-hsw_top gds-hsw_top
global-route-hsw_top: cts-hsw_top
	$(call run_stage,hsw_top,5_1_global_route,$(BUILD)/hsw_top/4_cts.stamp flow/common/global_route.tcl $(top_tree_inputs),\
	  $(BUILD)/hsw_top/5_1_global_route.odb,$(OPENROAD) flow/common/global_route.tcl)

route-hsw_top: global-route-hsw_top
	$(call run_stage,hsw_top,5_2_route,$(BUILD)/hsw_top/5_1_global_route.stamp flow/common/route.tcl $(top_tree_inputs),\
	  $(BUILD)/hsw_top/5_2_route.odb,THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) flow/common/route.tcl)

eco-plan-hsw_top: route-hsw_top
	$(call run_stage,hsw_top,5_3_eco_plan,$(BUILD)/hsw_top/5_2_route.stamp flow/common/eco_plan.tcl $(top_tree_inputs),\
	  $(BUILD)/hsw_top/5_3_eco_plan.txt,$(OPENROAD) flow/common/eco_plan.tcl)

eco-hsw_top: eco-plan-hsw_top
	$(call run_stage,hsw_top,5_3_eco,$(BUILD)/hsw_top/5_3_eco_plan.stamp flow/common/eco.tcl flow/common/eco_plan.tcl \
	  flow/common/eco_rounds.sh $(top_tree_inputs),$(BUILD)/hsw_top/5_3_eco.odb,$(ECO_COMMANDS))

final-hsw_top: eco-hsw_top
	$(call run_stage,hsw_top,6_final,$(BUILD)/hsw_top/5_3_eco.stamp flow/common/final.tcl $(top_tree_inputs),\
	  $(BUILD)/hsw_top/6_final.odb,$(OPENROAD) flow/common/final.tcl)

gds-hsw_top: final-hsw_top $(if $(filter $(BUILD)/hsw_partition/6_final.gds,$(PARTITION_GDS)),gds-hsw_partition)
	$(call run_stage,hsw_top,6_gds,$(BUILD)/hsw_top/6_final.stamp flow/common/gds.py $(PARTITION_GDS),\
	  $(BUILD)/hsw_top/6_final.gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON) flow/common/gds.py)
