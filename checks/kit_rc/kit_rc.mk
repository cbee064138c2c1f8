# Wire RC of the updated kit
# Included at the end of the main Makefile

CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# Kits and databases. The installed kit is named directly, since
# PLATFORM_DIR may name the updated copy.
KIT_RC_INSTALLED ?= $(FLOW_HOME)/platforms/asap7
KIT_RC_UPDATED ?= $(BUILD)/kit_update
KIT_RC_LEVEL ?= hsw_partition
KIT_RC_PLACED_ODB ?= $(BUILD)/$(KIT_RC_LEVEL)/3_place.odb
KIT_RC_ROUTED_ODB ?= $(BUILD)/$(KIT_RC_LEVEL)/6_final.odb
KIT_RC_PLACED_NET ?=
KIT_RC_ROUTED_NET ?=
KIT_RC_OUT ?= $(CHECK_BUILD)/kit_rc

# One OpenROAD session for each kit and database
kit_rc_command = $(PYTHON) checks/kit_rc/kit_rc.py --installed $(KIT_RC_INSTALLED) --updated $(1) \
  --placed $(KIT_RC_PLACED_ODB) --routed $(KIT_RC_ROUTED_ODB) --level $(KIT_RC_LEVEL) \
  --placed-net '$(KIT_RC_PLACED_NET)' --routed-net '$(KIT_RC_ROUTED_NET)' --out $(2) \
  --openroad 'openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)'

.PHONY: check-kit-update-rc check-kit-update-rc-bad

# Layer RC, extraction rules, one placed net's estimate and one routed
# net's extraction on both kits. Neither the kit update nor a stage is
# run from here, so a missing kit or database fails the check.
check-kit-update-rc:
	@mkdir -p $(KIT_RC_OUT)
	$(call kit_rc_command,$(KIT_RC_UPDATED),$(KIT_RC_OUT)) | tee $(KIT_RC_OUT)/check.log

# Run the check with the installed kit in place of the updated one. It
# passes only when the check exits with its bound status and names the
# placed and routed nets' capacitance, so that a crash is no pass.
check-kit-update-rc-bad:
	@mkdir -p $(KIT_RC_OUT)_bad
	@status=0; \
	$(call kit_rc_command,$(KIT_RC_INSTALLED),$(KIT_RC_OUT)_bad) | tee $(KIT_RC_OUT)_bad/check.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-kit-update-rc-bad: FAIL, the check exited with $$status where 1 (out of bounds) was expected"; exit 1; \
	fi; \
	for figure in "placed .* wire capacitance, SPEF" "routed .* total capacitance"; do \
	  if ! grep -q "^$$figure .* FAIL$$" $(KIT_RC_OUT)_bad/check.log; then \
	    echo "check-kit-update-rc-bad: FAIL, no failed figure '$$figure'"; exit 1; \
	  fi; \
	done; \
	echo "check-kit-update-rc-bad: PASS, the check failed on the installed kit given as the updated one"
