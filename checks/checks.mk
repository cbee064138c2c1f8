# Project checks
# Included at the end of the main Makefile

CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2
STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Four-state simulation of the top after reset (Icarus)
.PHONY: check-fourstate
check-fourstate:
	$(PYTHON) checks/fourstate/fourstate.py --build $(CHECK_BUILD)/fourstate

# Scan shift through every chain. The partition's placed netlist is the
# default, so that the check runs as soon as the chains are stitched; name
# the final netlists for sign-off.
SCAN_PARTITION_NETLIST ?= $(BUILD)/hsw_partition/3_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/hsw_top/6_final.v
SCAN_TOP_PARTITION_NETLIST ?= $(BUILD)/hsw_partition/6_final.v

.PHONY: check-scan check-scan-partition check-scan-top
check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(PYTHON) checks/scan/scan_shift.py --level hsw_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --report $(BUILD)/hsw_partition/reports/scan_chains.txt --build $(CHECK_BUILD)/scan

check-scan-top:
	$(PYTHON) checks/scan/scan_shift.py --level hsw_top --netlist $(SCAN_TOP_NETLIST) \
	  --report $(BUILD)/hsw_top/reports/scan_chains.txt --partition-netlist $(SCAN_TOP_PARTITION_NETLIST) \
	  --partition-report $(BUILD)/hsw_partition/reports/scan_chains.txt --build $(CHECK_BUILD)/scan

# Flat timing of both levels in OpenSTA, one corner a session, on the final
# netlists and parasitics that the sign-off command writes for each level.
# Arguments: log folder, partition netlist, top netlist, partition SPEF and
# top SPEF, the last two with KIT for the kit corner, and extra settings.
define flat_timing
	@mkdir -p $(1)
	@status=0; \
	for corner in slow fast; do \
	  kit=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  env FLAT_CORNER=$$corner FLAT_PARTITION_NETLIST=$(2) FLAT_TOP_NETLIST=$(3) \
	    FLAT_PARTITION_SPEF=$(subst KIT,$$kit,$(strip $(4))) FLAT_TOP_SPEF=$(subst KIT,$$kit,$(strip $(5))) FLAT_MERGED_SPEF=$(1)/$$kit.spef $(strip $(6)) \
	    $(STA) checks/flat_timing.tcl 2>&1 | tee $(1)/$$corner.log \
	    | grep -E '^(flat:|merge:|FLAT|[a-z_]+_ps )' || status=1; \
	done; \
	exit $$status
endef

FLAT_PARTITION_OUT ?= $(BUILD)/signoff/hsw_partition
FLAT_TOP_OUT ?= $(BUILD)/signoff/hsw_top

.PHONY: check-flat-timing
check-flat-timing:
	$(call flat_timing,$(CHECK_BUILD)/flat,$(FLAT_PARTITION_OUT)/layout/final.v,$(FLAT_TOP_OUT)/layout/final.v,\
	  $(FLAT_PARTITION_OUT)/parasitics/KIT.spef,$(FLAT_TOP_OUT)/parasitics/KIT.spef)

# Rehearse the flat timing on the netlists that exist before routing,
# parasitics only where named. It prints the figures and always fails.
DRY_PARTITION_NETLIST ?= $(BUILD)/hsw_partition/4_cts.v
DRY_TOP_NETLIST ?= $(BUILD)/hsw_top/1_synth.v
DRY_PARTITION_SPEF ?= none
DRY_TOP_SPEF ?= none

.PHONY: check-flat-timing-dry
check-flat-timing-dry:
	$(call flat_timing,$(CHECK_BUILD)/flat_dry,$(DRY_PARTITION_NETLIST),$(DRY_TOP_NETLIST),\
	  $(DRY_PARTITION_SPEF),$(DRY_TOP_SPEF),FLAT_DRY=1)

# Vt mix, utilization and plain channel widths of the final databases
LEVEL_PARTITION_ODB ?= $(BUILD)/hsw_partition/6_final.odb
LEVEL_TOP_ODB ?= $(BUILD)/hsw_top/6_final.odb

.PHONY: check-level-report
check-level-report:
	$(OPENROAD_PYTHON) checks/level_report.py --partition $(LEVEL_PARTITION_ODB) --top $(LEVEL_TOP_ODB) \
	  $(if $(LEVEL_PARTITION_FLOORPLAN),--partition-floorplan $(LEVEL_PARTITION_FLOORPLAN)) \
	  $(if $(LEVEL_TOP_FLOORPLAN),--top-floorplan $(LEVEL_TOP_FLOORPLAN))

# Equivalence of rewritten modules with a revision, for example
#   make check-rtl-equivalence REVISION=HEAD MODULES="hsw_gather hsw_warp_control"
REVISION ?= HEAD
MODULES ?= hsw_warp_control hsw_gather hsw_warp_output hsw_warp_buffer

.PHONY: check-rtl-equivalence
check-rtl-equivalence:
	checks/rtl_equivalence.sh $(REVISION) $(MODULES)

# Every check of the project's own
.PHONY: checks
checks: check-fourstate check-scan check-flat-timing check-level-report

# Kit rules beyond the stock deck on faulty and clean layouts
.PHONY: check-kit-rules-test check-kit-rules check-kit-rules-m1 check-m1-gap-sources
check-kit-rules-test:
	$(PYTHON) checks/drc/kit_rules_test.py --build $(CHECK_BUILD)/kit_rules_test

# Kit rules beyond the stock deck on one level's GDS, which sign-off also
# runs; the M1 gaps are counted only
KIT_RULES_LEVEL ?= hsw_top
KIT_RULES_TOP ?= $(if $(findstring hsw_top,$(KIT_RULES_LEVEL)),hsw_top,hsw_partition)
check-kit-rules:
	$(PYTHON) checks/drc/kit_rules.py --gds $(BUILD)/$(KIT_RULES_LEVEL)/6_final.gds --top $(KIT_RULES_TOP) \
	  --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/kit_rules/$(KIT_RULES_LEVEL)

check-kit-rules-m1:
	$(PYTHON) checks/drc/kit_rules.py --gds $(BUILD)/$(KIT_RULES_LEVEL)/6_final.gds --top $(KIT_RULES_TOP) \
	  --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/kit_rules_m1/$(KIT_RULES_LEVEL) --with-m1 --count

# Sort the counted M1 gaps of a level by the shapes that bound them
check-m1-gap-sources: check-kit-rules-m1
	$(PYTHON) checks/drc/m1_gap_sources.py --gds $(BUILD)/$(KIT_RULES_LEVEL)/6_final.gds --top $(KIT_RULES_TOP) \
	  --report $(CHECK_BUILD)/kit_rules_m1/$(KIT_RULES_LEVEL)/$(KIT_RULES_TOP).lyrdb
