# Partition abstract against its layout

CHECK_BUILD ?= $(BUILD)/checks
ABSTRACT_LEVEL := hsw_partition
ABSTRACT_DIR = $(BUILD)/$(ABSTRACT_LEVEL)
ABSTRACT_LEF = $(ABSTRACT_DIR)/views/$(ABSTRACT_LEVEL).lef
ABSTRACT_SCRATCH = $(CHECK_BUILD)/abstract
ABSTRACT_LAYOUT = --gds $(ABSTRACT_DIR)/6_final.gds --netlist $(ABSTRACT_DIR)/6_final.v \
  --tech $(ABSTRACT_DIR)/klayout.lyt --views $(ABSTRACT_DIR)/6_final.layout_views.txt

# Pins, size and obstructions of the LEF that the top places, against the
# partition's GDS and final netlist
.PHONY: check-abstract
check-abstract:
	$(PYTHON) checks/abstract/abstract_check.py --lef $(ABSTRACT_LEF) $(ABSTRACT_LAYOUT)

# Run the check on a copy of the LEF with one pin moved and the M4
# obstruction lowered. It passes only when the check reports both faults
# and exits with its mismatch status, so that a crash is no pass.
ABSTRACT_BAD_LEF = $(ABSTRACT_SCRATCH)/$(ABSTRACT_LEVEL)_bad.lef

.PHONY: check-abstract-bad
check-abstract-bad:
	$(PYTHON) checks/abstract/plant_faults.py --lef $(ABSTRACT_LEF) --out $(ABSTRACT_BAD_LEF) \
	  --pin core_clk --move-um 0.5 --obstruction M4 --shrink-um 2
	@status=0; \
	$(PYTHON) checks/abstract/abstract_check.py --lef $(ABSTRACT_BAD_LEF) $(ABSTRACT_LAYOUT) \
	  | tee $(ABSTRACT_SCRATCH)/bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-abstract-bad: FAIL, the check exited with $$status where 1 (mismatch) was expected"; exit 1; \
	fi; \
	if ! grep -q "core_clk on M3 at .* has no pin shape in the GDS" $(ABSTRACT_SCRATCH)/bad.log; then \
	  echo "check-abstract-bad: FAIL, the moved pin core_clk was not reported"; exit 1; \
	fi; \
	if ! grep -q "M4: .* lie outside the LEF's obstructions and pins" $(ABSTRACT_SCRATCH)/bad.log; then \
	  echo "check-abstract-bad: FAIL, the metal outside the lowered M4 obstruction was not reported"; exit 1; \
	fi; \
	echo "check-abstract-bad: PASS, the check failed on the moved pin and the lowered obstruction"
