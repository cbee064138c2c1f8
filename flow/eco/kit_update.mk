# Kit update
# Included at the end of the main Makefile

# The update starts from the installed kit and never from PLATFORM_DIR,
# which names the updated copy once the change flow runs on it
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_JOBS ?= 2
kit_update_script := flow/eco/kit_update.py

.PHONY: kit-update check-kit-update-bad

# Updated copy of the kit, made again when the script or the kit folder
# changes. The stamp's second line is a digest of every file that the
# script wrote, which the change stages take into their keys.
kit-update:
	@mkdir -p $(BUILD)
	@key=$$( { cat $(kit_update_script); echo $(KIT_SOURCE); } | sha256sum | cut -c1-16 ); \
	stamp=$(BUILD)/kit_update.stamp; \
	if [ -f $$stamp ] && [ -f $(KIT_UPDATE)/banned_cells.txt ] && [ "$$(head -n1 $$stamp)" = "$$key" ]; then \
	  echo "kit-update: script unchanged since the last run, $(KIT_UPDATE) kept"; \
	else \
	  echo "kit-update: running, log in $(BUILD)/kit_update.log"; \
	  rm -f $$stamp; \
	  $(PYTHON) $(kit_update_script) --kit $(KIT_SOURCE) --out $(KIT_UPDATE) --jobs $(KIT_UPDATE_JOBS) \
	    2>&1 | tee $(BUILD)/kit_update.log; \
	  digest=$$(cd $(KIT_UPDATE) && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16); \
	  echo "kit-update: digest of the written files $$digest"; \
	  printf '%s\noutputs %s\n' $$key $$digest > $$stamp; \
	fi

# The update on broken copies of its inputs, each of which must stop it
check-kit-update-bad:
	PYTHON=$(PYTHON) tests/kit_update/bad_input.sh $(KIT_SOURCE)
