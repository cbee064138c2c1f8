# Release 1.1: warp port stall counter
# Included at the end of the main Makefile, after the change on the updated kit

# The change's folder, its patched copy of the release 1.0 sources, and the
# design description of that copy
WARP_STALL := hsw_top_warp_stall
warp_stall_dir := $(BUILD)/$(WARP_STALL)
warp_stall_source := $(warp_stall_dir)/source
warp_stall_design := $(warp_stall_source)/design.json
warp_stall_patches = $(sort $(wildcard eco/warp_stall/*.patch))
warp_stall_originals = design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/* model/*.py tests/cases/* checks/fourstate/*))
warp_stall_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(warp_stall_design)"))["files"]))' 2>/dev/null)

.PHONY: warp-stall-source warp-stall-synth

# Copy the sources and apply the patches
warp-stall-source:
	$(call run_stage,$(WARP_STALL),0_source,$(warp_stall_patches) $(warp_stall_originals) flow/eco/warp_stall_source.py,\
	  $(warp_stall_design),$(PYTHON) flow/eco/warp_stall_source.py --patches eco/warp_stall --out $(warp_stall_source))

# Synthesize the patched top with the frozen top's script and settings. Its
# inputs are the patched RTL files alone, so that a change of the bench or
# the model leaves the synthesis and the layout that follows it as they are.
warp-stall-synth: warp-stall-source
	$(call run_stage,$(WARP_STALL),1_synth,$(warp_stall_rtl_files) \
	  $(call common_tcl,hsw_top) flow/hsw_top/synth.tcl,$(warp_stall_dir)/1_synth.v,\
	  LEVEL=hsw_top RTL_FILES="--blackboxed-module hsw_partition $(warp_stall_rtl_files)" $(YOSYS) flow/hsw_top/synth.tcl)

# Four-state simulation of the patched top after reset, by the copy's own
# script and bench
.PHONY: check-fourstate-warp-stall
check-fourstate-warp-stall: warp-stall-source
	$(PYTHON) $(warp_stall_source)/checks/fourstate/fourstate.py --design $(warp_stall_design) \
	  --build $(warp_stall_dir)/checks/fourstate
