# Change on the updated kit
# Included at the end of the main Makefile, after the kit update's rules

# Updated kit, frozen partition and the change's own folder. Only these
# stages read the updated kit. The frozen stages keep the installed one,
# and the frozen folder is only read.
ECO_KIT ?= $(KIT_UPDATE)
ECO_FROZEN ?= $(BUILD)/hsw_partition
ECO_PARTITION := hsw_partition_eco
eco_partition_dir := $(BUILD)/$(ECO_PARTITION)

# Settings of every change stage: the partition's own scripts, the updated
# kit, and the frozen folder
eco_env := LEVEL=hsw_partition PLATFORM_DIR=$(ECO_KIT) ECO_FROZEN=$(ECO_FROZEN)

# Stage inputs. The kit update's stamp holds a digest of every file that it
# wrote, so that a changed update runs these stages again and no frozen one.
# The frozen database is an input itself, so that run_stage fails if the
# change wrote it.
eco_kit_inputs = $(ECO_KIT).stamp flow/eco/kit_update.py
eco_partition_inputs = $(eco_kit_inputs) $(call tree_inputs,hsw_partition) flow/scripts/clock_tree.tcl
eco_round_scripts = flow/eco/eco_timing.tcl flow/eco/level_eco.tcl flow/eco/level_eco_rounds.sh
eco_rounds_inputs = $(eco_partition_inputs) $(ECO_FROZEN)/6_final.stamp $(ECO_FROZEN)/6_final.odb $(eco_round_scripts)
eco_final_inputs = $(eco_partition_dir)/5_3_eco.stamp $(eco_partition_inputs) flow/common/final.tcl
eco_gds_inputs = $(eco_partition_dir)/6_final.stamp flow/common/gds.py
eco_views_inputs = $(eco_partition_dir)/6_final.stamp $(eco_partition_inputs) flow/common/views.tcl
eco_timing_inputs = $(eco_partition_dir)/6_final.stamp $(eco_partition_inputs) flow/eco/eco_timing.tcl

.PHONY: partition-eco partition-eco-rounds partition-eco-final partition-eco-gds partition-eco-views \
  partition-eco-timing check-eco-frozen-partition

# Every change stage of the partition, its timing and its banned-cell check
partition-eco: partition-eco-gds partition-eco-views partition-eco-timing
	$(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt --netlist $(eco_partition_dir)/6_final.v

# Build the frozen partition first unless another folder is named, and
# stop with a plain message while its final database is missing
check-eco-frozen-partition: $(if $(filter $(BUILD)/hsw_partition,$(ECO_FROZEN)),final-hsw_partition)
	@for file in $(ECO_FROZEN)/6_final.stamp $(ECO_FROZEN)/6_final.odb; do \
	  if [ ! -f $$file ]; then \
	    echo "$(ECO_PARTITION): $$file is missing; run make final-hsw_partition, or name another frozen folder in ECO_FROZEN"; \
	    exit 1; \
	  fi; \
	done

# Rounds of timing and change on a copy of the frozen final database, each
# round timed in a session of its own with the updated rules
partition-eco-rounds: kit-update check-eco-frozen-partition
	$(call run_stage,$(ECO_PARTITION),5_3_eco,$(eco_rounds_inputs),$(eco_partition_dir)/5_3_eco.odb,\
	  $(eco_env) TIMING_COMMAND='$(OPENROAD)' ROUTE_COMMAND='THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE)' \
	  bash flow/eco/level_eco_rounds.sh)

# Fill, final database, netlist, DEF and parasitics by the flow's own final stage
partition-eco-final: partition-eco-rounds
	$(call run_stage,$(ECO_PARTITION),6_final,$(eco_final_inputs),$(eco_partition_dir)/6_final.odb,\
	  $(eco_env) $(OPENROAD) flow/common/final.tcl)

partition-eco-gds: partition-eco-final
	$(call run_stage,$(ECO_PARTITION),6_gds,$(eco_gds_inputs),$(eco_partition_dir)/6_final.gds,\
	  $(eco_env) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON) flow/common/gds.py)

# Views at the raised capacitance, one corner a session, in the change's
# folder, which no frozen stage of the top reads
partition-eco-views: partition-eco-final
	$(call run_stage,$(ECO_PARTITION),6_views_slow,$(eco_views_inputs),$(eco_partition_dir)/views/hsw_partition_slow.lib,\
	  $(eco_env) VIEW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(ECO_PARTITION),6_views_typical,$(eco_views_inputs),$(eco_partition_dir)/views/hsw_partition_typical.lib,\
	  $(eco_env) VIEW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(ECO_PARTITION),6_views_fast,$(eco_views_inputs),$(eco_partition_dir)/views/hsw_partition_fast.lib,\
	  $(eco_env) VIEW_CORNER=fast $(OPENROAD) flow/common/views.tcl)

# Timing of the final database in both modes, beside the frozen one's
partition-eco-timing: partition-eco-final
	$(call run_stage,$(ECO_PARTITION),7_timing,$(eco_timing_inputs),$(eco_partition_dir)/reports/7_timing.figures.txt,\
	  $(eco_env) ECO_INPUT=$(eco_partition_dir)/6_final.odb ECO_NAME=7_timing $(OPENROAD) flow/eco/eco_timing.tcl)
	@echo "$(ECO_PARTITION): figure, before the change, after it"
	@join <(sort $(eco_partition_dir)/reports/eco_1_before.figures.txt) \
	  <(sort $(eco_partition_dir)/reports/7_timing.figures.txt) | column -t

# The top's change, on its frozen final database and the partition's
# change. Its stages read the partition's views and layout from the
# partition's change folder, through variables that no frozen stage of the
# top lists.
ECO_FROZEN_TOP ?= $(BUILD)/hsw_top
ECO_TOP := hsw_top_eco
eco_top_dir := $(BUILD)/$(ECO_TOP)
eco_top_env := LEVEL=hsw_top PLATFORM_DIR=$(ECO_KIT) ECO_FROZEN=$(ECO_FROZEN_TOP) \
  PARTITION_VIEWS=$(eco_partition_dir)/views PARTITION_GDS=$(eco_partition_dir)/6_final.gds

# Stage inputs of the top's change, the partition's changed views among them
eco_top_views = $(addprefix $(eco_partition_dir)/views/,hsw_partition.lef hsw_partition_slow.lib \
  hsw_partition_typical.lib hsw_partition_fast.lib hsw_partition_clock.txt)
eco_top_inputs = $(eco_kit_inputs) $(call tree_inputs,hsw_top) flow/scripts/clock_tree.tcl \
  $(eco_partition_dir)/6_views_fast.stamp $(eco_top_views)
eco_top_rounds_inputs = $(eco_top_inputs) $(ECO_FROZEN_TOP)/6_final.stamp $(ECO_FROZEN_TOP)/6_final.odb $(eco_round_scripts)
eco_top_final_inputs = $(eco_top_dir)/5_3_eco.stamp $(eco_top_inputs) flow/common/final.tcl
eco_top_gds_inputs = $(eco_top_dir)/6_final.stamp flow/common/gds.py $(eco_partition_dir)/6_gds.stamp
eco_top_timing_inputs = $(eco_top_dir)/6_final.stamp $(eco_top_inputs) flow/eco/eco_timing.tcl

.PHONY: top-eco top-eco-rounds top-eco-final top-eco-gds top-eco-timing check-eco-frozen-top

# Every change stage of the top, its timing and its banned-cell check
top-eco: top-eco-gds top-eco-timing
	$(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt --netlist $(eco_top_dir)/6_final.v

check-eco-frozen-top: $(if $(filter $(BUILD)/hsw_top,$(ECO_FROZEN_TOP)),final-hsw_top)
	@for file in $(ECO_FROZEN_TOP)/6_final.stamp $(ECO_FROZEN_TOP)/6_final.odb; do \
	  if [ ! -f $$file ]; then \
	    echo "$(ECO_TOP): $$file is missing; run make final-hsw_top, or name another frozen folder in ECO_FROZEN_TOP"; \
	    exit 1; \
	  fi; \
	done

# Rounds as at the partition. The first round routes the whole top again.
top-eco-rounds: kit-update partition-eco-views check-eco-frozen-top
	$(call run_stage,$(ECO_TOP),5_3_eco,$(eco_top_rounds_inputs),$(eco_top_dir)/5_3_eco.odb,\
	  $(eco_top_env) TIMING_COMMAND='$(OPENROAD)' ROUTE_COMMAND='THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE)' \
	  bash flow/eco/level_eco_rounds.sh)

top-eco-final: top-eco-rounds
	$(call run_stage,$(ECO_TOP),6_final,$(eco_top_final_inputs),$(eco_top_dir)/6_final.odb,\
	  $(eco_top_env) $(OPENROAD) flow/common/final.tcl)

top-eco-gds: top-eco-final partition-eco-gds
	$(call run_stage,$(ECO_TOP),6_gds,$(eco_top_gds_inputs),$(eco_top_dir)/6_final.gds,\
	  $(eco_top_env) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON) flow/common/gds.py)

top-eco-timing: top-eco-final
	$(call run_stage,$(ECO_TOP),7_timing,$(eco_top_timing_inputs),$(eco_top_dir)/reports/7_timing.figures.txt,\
	  $(eco_top_env) ECO_INPUT=$(eco_top_dir)/6_final.odb ECO_NAME=7_timing $(OPENROAD) flow/eco/eco_timing.tcl)
	@echo "$(ECO_TOP): figure, before the change, after it"
	@join <(sort $(eco_top_dir)/reports/eco_1_before.figures.txt) \
	  <(sort $(eco_top_dir)/reports/7_timing.figures.txt) | column -t

# Sign-off of both levels of the change, with the project's own checks on
# the changed netlists. The chains are those of the frozen levels, since
# the change restitches none.
.PHONY: signoff-eco-hsw_partition signoff-eco-hsw_top check-flat-timing-eco check-level-report-eco

signoff-eco-hsw_partition: partition-eco
	$(MAKE) check-scan-partition SCAN_PARTITION_NETLIST=$(eco_partition_dir)/6_final.v CHECK_BUILD=$(BUILD)/checks/eco
	$(SIGNOFF) run signoff/hsw_partition_eco.toml -j $(THREADS)

signoff-eco-hsw_top: top-eco
	$(MAKE) check-scan-top SCAN_TOP_NETLIST=$(eco_top_dir)/6_final.v \
	  SCAN_TOP_PARTITION_NETLIST=$(eco_partition_dir)/6_final.v CHECK_BUILD=$(BUILD)/checks/eco
	$(SIGNOFF) run signoff/hsw_top_eco.toml -j $(THREADS)

# Flat timing across both changed levels on their sign-off parasitics,
# extracted with the updated rules, and the updated kit's Liberty
eco_flat_partition = $(BUILD)/signoff/hsw_partition_eco
eco_flat_top = $(BUILD)/signoff/hsw_top_eco
check-flat-timing-eco:
	$(call flat_timing,$(BUILD)/checks/eco/flat,$(eco_flat_partition)/layout/final.v,$(eco_flat_top)/layout/final.v,\
	  $(eco_flat_partition)/parasitics/KIT.spef,$(eco_flat_top)/parasitics/KIT.spef,FLAT_KIT=$(ECO_KIT))

# Level report of the changed databases, with the start of placement read
# from the frozen floorplans, which the change keeps
check-level-report-eco:
	$(MAKE) check-level-report LEVEL_PARTITION_ODB=$(eco_partition_dir)/6_final.odb LEVEL_TOP_ODB=$(eco_top_dir)/6_final.odb \
	  LEVEL_PARTITION_FLOORPLAN=$(ECO_FROZEN)/2_floorplan.odb LEVEL_TOP_FLOORPLAN=$(ECO_FROZEN_TOP)/2_floorplan.odb

# No banned cell in a change's netlist
ECO_NETLIST ?= $(eco_partition_dir)/6_final.v
ECO_CHECK_DIR ?= $(BUILD)/checks/eco_banned

.PHONY: check-eco-banned check-eco-banned-bad
check-eco-banned:
	$(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt --netlist $(ECO_NETLIST)

# The check on a copy of the netlist with one scan flop made SLVT, which
# must fail it
check-eco-banned-bad:
	@mkdir -p $(ECO_CHECK_DIR)
	sed -E '0,/^( *)SDFHx1_ASAP7_75t_L /s//\1SDFHx1_ASAP7_75t_SL /' $(ECO_NETLIST) > $(ECO_CHECK_DIR)/planted.v
	@if ! grep -q '^ *SDFHx1_ASAP7_75t_SL ' $(ECO_CHECK_DIR)/planted.v; then \
	  echo "check-eco-banned-bad: no SDFHx1_ASAP7_75t_L in $(ECO_NETLIST) to plant on"; exit 1; \
	fi
	@if $(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt \
	  --netlist $(ECO_CHECK_DIR)/planted.v > $(ECO_CHECK_DIR)/planted.log; then \
	  cat $(ECO_CHECK_DIR)/planted.log; echo "check-eco-banned-bad: the planted SLVT flop passed"; exit 1; \
	fi
	@cat $(ECO_CHECK_DIR)/planted.log
	@grep -q '^banned-cells:      1 SDFHx1_ASAP7_75t_SL$$' $(ECO_CHECK_DIR)/planted.log
	@echo "check-eco-banned-bad: the planted SLVT flop failed the check, as it must"
