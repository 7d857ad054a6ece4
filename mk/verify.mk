# Verification targets: model, four-state reset check, sign-off groups, CI

PYTHON ?= python3
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: model-test xcheck xcheck-fault reenable-flags reenable-flags-fault function early-check ci

model-test:
	OMP_NUM_THREADS=1 $(PYTHON) -m pytest -q model

# No control output may be unknown after any reset, in four-state simulation
xcheck:
	@mkdir -p $(BUILD)/xcheck
	$(call FOURSTATE_RUN,hakea_ier_xcheck_tb,$(DESIGN_FILES) tb/hakea_ier_xcheck_tb.sv) \
		> $(BUILD)/xcheck/xcheck.log 2>&1 || { grep -v warning $(BUILD)/xcheck/xcheck.log | tail -20; exit 1; }
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck/xcheck.log
	@echo "four-state reset check passed"

# The reset check must fail on a copy of the RTL whose hop_valid has lost its reset
xcheck-fault:
	@rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	@cp -r rtl $(BUILD)/xcheck_fault/
	@patch -s -d $(BUILD)/xcheck_fault -p1 < tests/faults/xcheck_hop_valid_reset.patch
	@if $(call FOURSTATE_RUN,hakea_ier_xcheck_tb,$(addprefix $(BUILD)/xcheck_fault/,$(DESIGN_FILES)) tb/hakea_ier_xcheck_tb.sv) \
		> $(BUILD)/xcheck_fault/xcheck.log 2>&1; then \
		echo "the reset check passed a design with an unknown hop_valid"; exit 1; fi
	@grep -q "XCHECK FAIL" $(BUILD)/xcheck_fault/xcheck.log
	@echo "four-state reset check rejects the planted fault"

# Pass-all flags of the mask banks, checked inside every lane through a bound module. Sign-off's
# bench may not reach into the design, so this runs the reenable run on the RTL here instead.
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
FLAG_CHECK = tb/ier_mask_flags_check.sv

reenable-flags:
	@mkdir -p $(BUILD)/reenable_flags
	$(call FOURSTATE_RUN,hakea_ier_tb,$(DESIGN_FILES) $(BENCH_FILES) $(FLAG_CHECK) +test=reenable) \
		> $(BUILD)/reenable_flags/reenable.log 2>&1 || { grep -v warning $(BUILD)/reenable_flags/reenable.log | tail -20; exit 1; }
	@grep -q "^BENCH PASS" $(BUILD)/reenable_flags/reenable.log
	@grep "u_flags_check: [1-9]" $(BUILD)/reenable_flags/reenable.log
	@echo "pass-all flags follow reset, enable and mask passes in the reenable run"

# The flag check must fail on a copy of the RTL whose flags ignore the enable rise
reenable-flags-fault:
	@rm -rf $(BUILD)/reenable_flags_fault && mkdir -p $(BUILD)/reenable_flags_fault
	@cp -r rtl $(BUILD)/reenable_flags_fault/
	@patch -s -d $(BUILD)/reenable_flags_fault -p1 < tests/faults/reenable_flags_enable_rise.patch
	@if $(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(BUILD)/reenable_flags_fault/,$(DESIGN_FILES)) $(BENCH_FILES) $(FLAG_CHECK) +test=reenable) \
		> $(BUILD)/reenable_flags_fault/reenable.log 2>&1; then \
		echo "the flag check passed a design whose flags stay clear after the enable rise"; exit 1; fi
	@grep -q "on the cycle after the enable rise" $(BUILD)/reenable_flags_fault/reenable.log \
		|| { grep -v warning $(BUILD)/reenable_flags_fault/reenable.log | tail -20; echo "the run failed, but not on the flag check"; exit 1; }
	@echo "the flag check rejects the planted fault"

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

ci_targets ?= model-test xcheck xcheck-fault reenable-flags reenable-flags-fault function synth place check-floorplan check-floorplan-bad early route eco check-route check-route-bad views-bad scan-shift scan-shift-fault equiv equiv-fault

ci:
	scripts/run_checks.sh $(ci_targets)

# The routed stage against the CI bars, and the same check on a planted bad case
check-route: $(LAYOUT_DIR)/8_eco.odb
	$(PYTHON) scripts/check_route.py $(LAYOUT_DIR) --stage 8_eco

check-route-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_route.py tests/cases/route_bad /dev/null > $(BUILD)/route_bad.log; then \
		cat $(BUILD)/route_bad.log; echo "check_route.py passed a bad routed stage"; exit 1; fi
	@sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/route_bad.log | sort | diff - tests/cases/route_bad/expected.txt \
		|| { cat $(BUILD)/route_bad.log; echo "check_route.py missed or added a fault"; exit 1; }
	@echo "check_route.py rejects the bad routed stage for its five faults"
