# Hand-off of both levels and closures, and of release 1.1's top
# Included at the end of the main Makefile, after the change's rules

HANDOFF_DIR := $(BUILD)/handoff
handoff_script := flow/handoff.py
handoff_names := frozen-hsw_partition frozen-hsw_top eco-hsw_partition eco-hsw_top warp_stall-hsw_top

# Views of the top's change, one corner a session, as at the partition's
eco_top_views_inputs = $(eco_top_dir)/6_final.stamp $(eco_top_inputs) flow/common/views.tcl

.PHONY: top-eco-views
top-eco-views: top-eco-final
	$(call run_stage,$(ECO_TOP),6_views_slow,$(eco_top_views_inputs),$(eco_top_dir)/views/hsw_top_slow.lib,\
	  $(eco_top_env) VIEW_CORNER=slow $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(ECO_TOP),6_views_typical,$(eco_top_views_inputs),$(eco_top_dir)/views/hsw_top_typical.lib,\
	  $(eco_top_env) VIEW_CORNER=typical $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,$(ECO_TOP),6_views_fast,$(eco_top_views_inputs),$(eco_top_dir)/views/hsw_top_fast.lib,\
	  $(eco_top_env) VIEW_CORNER=fast $(OPENROAD) flow/common/views.tcl)

# Files of a hand-off folder, each with its source and the target that writes it.
# The netlist is sign-off's, since the final stage's 6_final.v still holds
# the fill and tap cells.
# Arguments: build folder of the level and its sign-off name, level, and the
# targets of the final database, GDS, views and sign-off.
handoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
handoff_files = \
  --file $(2).odb $(BUILD)/$(1)/6_final.odb $(3) \
  --file $(2).gds $(BUILD)/$(1)/6_final.gds $(4) \
  --file $(2).v $(BUILD)/signoff/$(1)/layout/final.v $(6) \
  --file $(2).lef $(BUILD)/$(1)/views/$(2).lef $(5) \
  --file $(2)_SS.lib $(BUILD)/$(1)/views/$(2)_slow.lib $(5) \
  --file $(2)_TT.lib $(BUILD)/$(1)/views/$(2)_typical.lib $(5) \
  --file $(2)_FF.lib $(BUILD)/$(1)/views/$(2)_fast.lib $(5) \
  --file $(2)_SS.spef $(call handoff_spef,$(1),SS) $(6) \
  --file $(2)_TT.spef $(call handoff_spef,$(1),TT) $(6) \
  --file $(2)_FF.spef $(call handoff_spef,$(1),FF) $(6) \
  --signoff $(BUILD)/signoff/$(1)/report.json $(6)

# Partition views that the top's constraints read, at every corner
handoff_partition_views = $(foreach view,hsw_partition.lef hsw_partition_slow.lib hsw_partition_typical.lib \
  hsw_partition_fast.lib,--need $(1)/$(view) $(2))

# The updated kit's list of banned cells and of every file that it wrote
handoff_kit = --file banned_cells.txt $(KIT_UPDATE)/banned_cells.txt kit-update --kit-update $(KIT_UPDATE) kit-update

handoff_frozen-hsw_partition = $(call handoff_files,hsw_partition,hsw_partition,final-hsw_partition,\
  gds-hsw_partition,views-hsw_partition,signoff-hsw_partition)
handoff_frozen-hsw_top = $(call handoff_files,hsw_top,hsw_top,final-hsw_top,gds-hsw_top,views-hsw_top,\
  signoff-hsw_top) $(call handoff_partition_views,$(PARTITION_VIEWS),views-hsw_partition)
handoff_eco-hsw_partition = $(call handoff_files,$(ECO_PARTITION),hsw_partition,partition-eco-final,\
  partition-eco-gds,partition-eco-views,signoff-eco-hsw_partition) $(handoff_kit)
handoff_eco-hsw_top = $(call handoff_files,$(ECO_TOP),hsw_top,top-eco-final,top-eco-gds,top-eco-views,\
  signoff-eco-hsw_top) $(call handoff_partition_views,$(eco_partition_dir)/views,partition-eco-views) $(handoff_kit)

handoff_warp_stall-hsw_top = $(call handoff_files,$(WARP_STALL),hsw_top,warp-stall-final,warp-stall-gds,\
  warp-stall-views,signoff-warp-stall) $(call handoff_partition_views,$(eco_partition_dir)/views,partition-eco-views) \
  $(handoff_kit)

# Constraints of one mode, written from the level's SDC on its final
# database with the sign-off parasitics of the three corners.
# Arguments: build folder of the level, level, mode, environment, extra inputs.
handoff_sdc_inputs = $(BUILD)/$(1)/6_final.stamp $(BUILD)/$(1)/6_final.odb $(foreach corner,SS TT FF,\
  $(call handoff_spef,$(1),$(corner))) $(call tree_inputs,$(2)) /opt/signoff/sdc.tcl $(handoff_script)
define handoff_sdc
	$(call run_stage,$(1),handoff_sdc_$(3),$(call handoff_sdc_inputs,$(1),$(2)) $(5),$(BUILD)/$(1)/views/$(2)_$(3).sdc,\
	  $(4) $(OPENROAD_PYTHON) $(handoff_script) sdc --mode $(3) --odb $(BUILD)/$(1)/6_final.odb \
	  --spef slow $(call handoff_spef,$(1),SS) --spef typical $(call handoff_spef,$(1),TT) \
	  --spef fast $(call handoff_spef,$(1),FF) --out $(BUILD)/$(1)/views/$(2)_$(3).sdc)
endef

# One hand-off folder: its inputs checked, the constraints of both modes
# written, then every file copied and listed in the manifest.
# Arguments: closure, level, build folder of the level, environment, extra inputs.
define handoff_folder
	@$(PYTHON) $(handoff_script) check --folder $(HANDOFF_DIR)/$(1)/$(2) $(handoff_$(1)-$(2))
	$(call handoff_sdc,$(3),$(2),func,$(4),$(5))
	$(call handoff_sdc,$(3),$(2),shift,$(4),$(5))
	@$(PYTHON) $(handoff_script) collect --folder $(HANDOFF_DIR)/$(1)/$(2) --closure $(1) --level $(2) \
	  $(handoff_$(1)-$(2)) \
	  --file $(2)_func.sdc $(BUILD)/$(3)/views/$(2)_func.sdc handoff-$(1)-$(2) \
	  --file $(2)_shift.sdc $(BUILD)/$(3)/views/$(2)_shift.sdc handoff-$(1)-$(2)
endef

partition_view_libraries = $(foreach corner,slow typical fast,$(1)/hsw_partition_$(corner).lib)

.PHONY: handoff $(addprefix handoff-,$(handoff_names))

handoff-frozen-hsw_partition:
	$(call handoff_folder,frozen,hsw_partition,hsw_partition,,)

handoff-frozen-hsw_top:
	$(call handoff_folder,frozen,hsw_top,hsw_top,,$(call partition_view_libraries,$(PARTITION_VIEWS)))

handoff-eco-hsw_partition:
	$(call handoff_folder,eco,hsw_partition,$(ECO_PARTITION),$(eco_env),$(eco_kit_inputs))

handoff-eco-hsw_top:
	$(call handoff_folder,eco,hsw_top,$(ECO_TOP),$(eco_top_env),\
	  $(eco_kit_inputs) $(call partition_view_libraries,$(eco_partition_dir)/views))

handoff-warp_stall-hsw_top:
	$(call handoff_folder,warp_stall,hsw_top,$(WARP_STALL),$(warp_stall_env),\
	  $(eco_kit_inputs) $(call partition_view_libraries,$(eco_partition_dir)/views))

# Every folder, once the inputs of all five are known to be there. The
# hand-off builds nothing else, so a missing input stops it with the
# target that writes that input.
handoff:
	@failed=0; \
	$(foreach name,$(handoff_names),\
	  $(PYTHON) $(handoff_script) check --folder $(HANDOFF_DIR)/$(subst -,/,$(name)) $(handoff_$(name)) || failed=1;) \
	if [ $$failed = 1 ]; then echo "handoff: inputs are missing, so no folder was written"; exit 1; fi
	$(MAKE) --no-print-directory $(addprefix handoff-,$(handoff_names))
	@echo "handoff: $(words $(handoff_names)) folders written in $(HANDOFF_DIR)"
