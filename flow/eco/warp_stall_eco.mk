# Release 1.1 layout: the warp port stall counter as a functional change of the top
# Included at the end of the main Makefile, after the patched copy's rules

# Start database, the top's change on the updated kit, and the frozen top's
# chain report, which that change keeps
warp_stall_start := $(eco_top_dir)/6_final.odb
warp_stall_start_chains := $(BUILD)/hsw_top/reports/scan_chains.txt
warp_stall_env := LEVEL=hsw_top PLATFORM_DIR=$(ECO_KIT) PARTITION_VIEWS=$(eco_partition_dir)/views \
  PARTITION_GDS=$(eco_partition_dir)/6_final.gds

# Stage inputs
warp_stall_edits_inputs = $(warp_stall_dir)/1_synth.stamp $(BUILD)/hsw_top/1_synth.stamp $(eco_top_dir)/6_final.stamp \
  $(warp_stall_start) flow/eco/warp_stall_edits.py $(eco_kit_inputs)
warp_stall_round_scripts = flow/eco/warp_stall_change.tcl flow/eco/warp_stall_rounds.sh flow/eco/eco_timing.tcl \
  flow/eco/level_eco.tcl
warp_stall_rounds_inputs = $(warp_stall_dir)/2_edits.stamp $(warp_stall_start_chains) $(eco_top_inputs) \
  $(warp_stall_round_scripts)
warp_stall_final_inputs = $(warp_stall_dir)/5_3_eco.stamp $(eco_top_inputs) flow/common/final.tcl
warp_stall_gds_inputs = $(warp_stall_dir)/6_final.stamp flow/common/gds.py $(eco_partition_dir)/6_gds.stamp
warp_stall_timing_inputs = $(warp_stall_dir)/6_final.stamp $(eco_top_inputs) flow/eco/eco_timing.tcl

.PHONY: warp-stall warp-stall-edits warp-stall-rounds warp-stall-final warp-stall-gds warp-stall-timing

# Every layout stage of the change, its timing and its banned-cell check
warp-stall: warp-stall-gds warp-stall-timing
	$(PYTHON) flow/eco/banned_cells.py --banned $(ECO_KIT)/banned_cells.txt --netlist $(warp_stall_dir)/6_final.v

# Edit list from both synthesized tops and the start database
warp-stall-edits: warp-stall-synth synth-hsw_top top-eco-final
	$(call run_stage,$(WARP_STALL),2_edits,$(warp_stall_edits_inputs),$(warp_stall_dir)/edits.txt,\
	  $(OPENROAD_PYTHON) flow/eco/warp_stall_edits.py --old $(BUILD)/hsw_top/1_synth.v \
	  --new $(warp_stall_dir)/1_synth.v --start $(warp_stall_start) --edits $(warp_stall_dir)/edits.txt \
	  --liberty $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*)

# The edits and a full route, then rounds of timing and repair
warp-stall-rounds: warp-stall-edits
	$(call run_stage,$(WARP_STALL),5_3_eco,$(warp_stall_rounds_inputs),$(warp_stall_dir)/5_3_eco.odb,\
	  $(warp_stall_env) ECO_INPUT=$(warp_stall_start) ECO_EDITS=$(warp_stall_dir)/edits.txt \
	  ECO_START_CHAINS=$(warp_stall_start_chains) TIMING_COMMAND='$(OPENROAD)' \
	  ROUTE_COMMAND='THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE)' bash flow/eco/warp_stall_rounds.sh)

warp-stall-final: warp-stall-rounds
	$(call run_stage,$(WARP_STALL),6_final,$(warp_stall_final_inputs),$(warp_stall_dir)/6_final.odb,\
	  $(warp_stall_env) $(OPENROAD) flow/common/final.tcl)

warp-stall-gds: warp-stall-final partition-eco-gds
	$(call run_stage,$(WARP_STALL),6_gds,$(warp_stall_gds_inputs),$(warp_stall_dir)/6_final.gds,\
	  $(warp_stall_env) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON) flow/common/gds.py)

warp-stall-timing: warp-stall-final
	$(call run_stage,$(WARP_STALL),7_timing,$(warp_stall_timing_inputs),$(warp_stall_dir)/reports/7_timing.figures.txt,\
	  $(warp_stall_env) ECO_INPUT=$(warp_stall_dir)/6_final.odb ECO_NAME=7_timing $(OPENROAD) flow/eco/eco_timing.tcl)
	@echo "$(WARP_STALL): figure, before the change, after it"
	@join <(sort $(eco_top_dir)/reports/7_timing.figures.txt) \
	  <(sort $(warp_stall_dir)/reports/7_timing.figures.txt) | column -t

# The sign-off configuration's list of removed cells, written from the
# edit list, and its check
WARP_STALL_CONFIG := signoff/hsw_top_warp_stall.toml
warp_stall_removed_reason := the change removes the cells of the old read data, acknowledge, request and register \
  select cones that only those cones read, since the patched synthesis gives those registers new cones

.PHONY: warp-stall-frozen-except check-warp-stall-frozen-except
warp-stall-frozen-except: warp-stall-edits
	$(PYTHON) flow/eco/frozen_except.py --edits $(warp_stall_dir)/edits.txt --config $(WARP_STALL_CONFIG) \
	  --reason "$(warp_stall_removed_reason)"

check-warp-stall-frozen-except: warp-stall-edits
	$(PYTHON) flow/eco/frozen_except.py --check --edits $(warp_stall_dir)/edits.txt --config $(WARP_STALL_CONFIG) \
	  --reason "$(warp_stall_removed_reason)"

# Scan shift through every chain of the changed top, on the change's own
# chain report
WARP_STALL_CHECKS := $(BUILD)/checks/warp_stall
warp_stall_scan = $(PYTHON) checks/scan/scan_shift.py --level hsw_top --netlist $(warp_stall_dir)/6_final.v \
  --partition-netlist $(eco_partition_dir)/6_final.v --partition-report $(BUILD)/hsw_partition/reports/scan_chains.txt

.PHONY: check-scan-warp-stall check-scan-warp-stall-frozen-report
check-scan-warp-stall: warp-stall-final
	$(warp_stall_scan) --report $(warp_stall_dir)/reports/scan_chains.txt --build $(WARP_STALL_CHECKS)/scan

# The same check on the start's chain report, which lacks the new flops
# and must fail
check-scan-warp-stall-frozen-report: warp-stall-final
	@mkdir -p $(WARP_STALL_CHECKS)
	@if $(warp_stall_scan) --report $(warp_stall_start_chains) --build $(WARP_STALL_CHECKS)/scan_frozen \
	  > $(WARP_STALL_CHECKS)/scan_frozen.log 2>&1; then \
	  cat $(WARP_STALL_CHECKS)/scan_frozen.log; echo "check-scan-warp-stall-frozen-report: the start's report passed"; exit 1; \
	fi
	@grep '^SCAN FAIL' $(WARP_STALL_CHECKS)/scan_frozen.log
	@echo "check-scan-warp-stall-frozen-report: the start's chain report fails the changed netlist, as it must"

# Sign-off of the change, with the project's own checks first
.PHONY: signoff-warp-stall check-flat-timing-warp-stall
signoff-warp-stall: warp-stall check-warp-stall-frozen-except
	$(MAKE) check-scan-warp-stall check-scan-warp-stall-frozen-report
	$(SIGNOFF) run $(WARP_STALL_CONFIG) -j $(THREADS)

# Flat timing across the partition's change and the changed top
warp_stall_flat_top = $(BUILD)/signoff/$(WARP_STALL)
check-flat-timing-warp-stall:
	$(call flat_timing,$(WARP_STALL_CHECKS)/flat,$(eco_flat_partition)/layout/final.v,$(warp_stall_flat_top)/layout/final.v,\
	  $(eco_flat_partition)/parasitics/KIT.spef,$(warp_stall_flat_top)/parasitics/KIT.spef,FLAT_KIT=$(ECO_KIT))

# Views of the changed top for its hand-off, one corner a session
warp_stall_views_inputs = $(warp_stall_dir)/6_final.stamp $(eco_top_inputs) flow/common/views.tcl

.PHONY: warp-stall-views
warp-stall-views: warp-stall-final
	$(call run_stage,$(WARP_STALL),6_views_slow,$(warp_stall_views_inputs),$(warp_stall_dir)/views/hsw_top_slow.lib,\
	  $(warp_stall_env) VIEW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(WARP_STALL),6_views_typical,$(warp_stall_views_inputs),$(warp_stall_dir)/views/hsw_top_typical.lib,\
	  $(warp_stall_env) VIEW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(WARP_STALL),6_views_fast,$(warp_stall_views_inputs),$(warp_stall_dir)/views/hsw_top_fast.lib,\
	  $(warp_stall_env) VIEW_CORNER=fast $(OPENROAD) flow/common/views.tcl)

# Level report of the changed top beside the partition's change, with the
# start of placement read from the frozen floorplans
.PHONY: check-level-report-warp-stall
check-level-report-warp-stall:
	$(MAKE) check-level-report LEVEL_PARTITION_ODB=$(eco_partition_dir)/6_final.odb \
	  LEVEL_TOP_ODB=$(warp_stall_dir)/6_final.odb LEVEL_PARTITION_FLOORPLAN=$(ECO_FROZEN)/2_floorplan.odb \
	  LEVEL_TOP_FLOORPLAN=$(ECO_FROZEN_TOP)/2_floorplan.odb
