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
eco_rounds_inputs = $(eco_partition_inputs) $(ECO_FROZEN)/6_final.stamp $(ECO_FROZEN)/6_final.odb \
  flow/eco/eco_timing.tcl flow/eco/partition_eco.tcl flow/eco/partition_eco_rounds.sh
eco_final_inputs = $(eco_partition_dir)/5_3_eco.stamp $(eco_partition_inputs) flow/common/final.tcl
eco_gds_inputs = $(eco_partition_dir)/6_final.stamp flow/common/gds.py
eco_views_inputs = $(eco_partition_dir)/6_final.stamp $(eco_partition_inputs) flow/common/views.tcl
eco_timing_inputs = $(eco_partition_dir)/6_final.stamp $(eco_partition_inputs) flow/eco/eco_timing.tcl

.PHONY: partition-eco partition-eco-rounds partition-eco-final partition-eco-gds partition-eco-views \
  partition-eco-timing check-eco-frozen-partition

# Every change stage of the partition, its timing and its banned-cell check
partition-eco: partition-eco-gds partition-eco-views partition-eco-timing
	$(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt --netlist $(eco_partition_dir)/6_final.v

# Stop with a plain message while the frozen partition is missing
check-eco-frozen-partition:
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
	  bash flow/eco/partition_eco_rounds.sh)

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
