# Floorplan check of the dual-lane derivative

DUAL_LAYOUT_DIR := $(DUAL_DIR)/layout
DUAL_FLOORPLAN_SETTINGS := flow/kit.tcl flow/dual/settings.tcl
dual_bad_case := tests/cases/dual/floorplan_bad

.PHONY: dual-check-floorplan dual-check-floorplan-bad

# The derivative's own make decides whether placement is up to date.
$(DUAL_LAYOUT_DIR)/4_place.odb: $(DUAL_DESIGN) FORCE
	$(dual_make) place

dual-check-floorplan: $(DUAL_LAYOUT_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(DUAL_LAYOUT_DIR)/4_place.def --settings $(DUAL_FLOORPLAN_SETTINGS)

# Every planted fault must fail exactly once, under its own rule.
dual-check-floorplan-bad:
	@mkdir -p $(DUAL_DIR)
	@if $(PYTHON) scripts/check_floorplan.py $(dual_bad_case)/placed.def --settings $(DUAL_FLOORPLAN_SETTINGS) \
		> $(DUAL_DIR)/floorplan_bad.log; then \
		cat $(DUAL_DIR)/floorplan_bad.log; echo "check_floorplan.py passed a bad floorplan of the derivative"; exit 1; fi
	@sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(DUAL_DIR)/floorplan_bad.log | sort | diff - $(dual_bad_case)/expected.txt \
		|| { cat $(DUAL_DIR)/floorplan_bad.log; echo "check_floorplan.py missed or added a fault"; exit 1; }
	@echo "check_floorplan.py rejects the derivative's bad floorplan for its twelve faults"
