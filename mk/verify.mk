# Verification targets: model, four-state reset check, sign-off groups, CI

PYTHON ?= python3
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: model-test xcheck xcheck-fault reenable-flags reenable-flags-fault count-wrap count-wrap-fault function early-check ci

model-test:
	OMP_NUM_THREADS=1 $(PYTHON) -m pytest -q model

# No control output may be unknown after any reset, in four-state simulation
XCHECK_BENCH = tb/hakea_ier_xcheck_tb.sv

xcheck:
	@mkdir -p $(BUILD)/xcheck
	$(call FOURSTATE_RUN,hakea_ier_xcheck_tb,$(DESIGN_FILES) $(XCHECK_BENCH)) \
		> $(BUILD)/xcheck/xcheck.log 2>&1 || { grep -v warning $(BUILD)/xcheck/xcheck.log | tail -20; exit 1; }
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck/xcheck.log
	@echo "four-state reset check passed"

# The reset check must fail on a copy of the RTL whose hop_valid has lost its reset
xcheck-fault:
	@rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	@cp -r rtl $(BUILD)/xcheck_fault/
	@patch -s -d $(BUILD)/xcheck_fault -p1 < tests/faults/xcheck_hop_valid_reset.patch
	@if $(call FOURSTATE_RUN,hakea_ier_xcheck_tb,$(addprefix $(BUILD)/xcheck_fault/,$(DESIGN_FILES)) $(XCHECK_BENCH)) \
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

# Sample count wrap and a long pause between strobes, reached by moving the sequencer's count
# ahead inside the workload run. Both points lie in quiet stretches of the case: dwell 1 starts
# at block 3 and the next strobe comes at sample 3,008. The wrap run moves every block number by
# 2^16 - 8 blocks in block 4, so the count wraps at the case's block 8 and the outputs must not
# change. The pause run moves the count by 2^15 blocks in block 5 and leaves dwell 1's start
# behind, as if the sequencer had paused for 2.1 s.
TIME_SHIFT = tb/ier_seq_time_shift.sv
WRAP_RUN = +test=workload +shift_blocks=65528 +shift_at=2304 +shift_dwell=1
PAUSE_RUN = +test=workload +shift_blocks=32768 +shift_at=2816 +shift_dwell=0

count-wrap:
	@mkdir -p $(BUILD)/count_wrap
	$(call FOURSTATE_RUN,hakea_ier_tb,$(DESIGN_FILES) $(BENCH_FILES) $(TIME_SHIFT) $(WRAP_RUN)) \
		> $(BUILD)/count_wrap/wrap.log 2>&1 || { grep -v warning $(BUILD)/count_wrap/wrap.log | tail -20; exit 1; }
	$(call FOURSTATE_RUN,hakea_ier_tb,$(DESIGN_FILES) $(BENCH_FILES) $(TIME_SHIFT) $(PAUSE_RUN)) \
		> $(BUILD)/count_wrap/pause.log 2>&1 || { grep -v warning $(BUILD)/count_wrap/pause.log | tail -20; exit 1; }
	@for run in wrap pause; do \
		grep -q "u_time_shift: count moved" $(BUILD)/count_wrap/$$run.log || { echo "the $$run run moved no count"; exit 1; }; \
		grep -q "^BENCH PASS" $(BUILD)/count_wrap/$$run.log || { grep "ERROR\|BENCH" $(BUILD)/count_wrap/$$run.log | head; exit 1; }; \
	done
	@echo "outputs and hop syncs hold across the count wrap and after a long pause"

# Each run must fail on a copy of the RTL that carries its fault
count-wrap-fault:
	@rm -rf $(BUILD)/count_wrap_fault && mkdir -p $(BUILD)/count_wrap_fault
	@for fault in wrap:count_wrap_first_sample pause:pause_dwell_spacing; do \
		run=$${fault%%:*}; patch=$${fault#*:}; copy=$(BUILD)/count_wrap_fault/$$run; \
		mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -d $$copy -p1 < tests/faults/$$patch.patch || exit 1; \
		if [ $$run = wrap ]; then args="$(WRAP_RUN)"; else args="$(PAUSE_RUN)"; fi; \
		$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $$copy/,$(DESIGN_FILES)) $(BENCH_FILES) $(TIME_SHIFT) $$args) \
			> $$copy/run.log 2>&1; \
		grep -q "u_time_shift: count moved" $$copy/run.log || { grep -v warning $$copy/run.log | tail -20; echo "the $$run run did not run"; exit 1; }; \
		if grep -q "^BENCH PASS" $$copy/run.log; then echo "the $$run run passed the fault $$patch"; exit 1; fi; \
		grep -q "^BENCH FAIL" $$copy/run.log || { grep -v warning $$copy/run.log | tail -20; echo "the $$run run ended without a verdict"; exit 1; }; \
		echo "the $$run run rejects the fault $$patch"; \
	done

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# CI runs the four-lane block with ECO 1 and the derivative side by side, each at a
# pinned thread count, and prints both logs with every step's time.
ci_targets ?= model-test xcheck xcheck-fault reenable-flags reenable-flags-fault count-wrap count-wrap-fault merge-count merge-count-fault function synth place check-floorplan check-floorplan-bad early route eco check-route check-route-bad views-bad scan-shift scan-shift-fault equiv equiv-fault \
	eco1-function eco1-flag-fault eco1-xcheck eco1-reenable-flags eco1-count-wrap eco1-merge-count eco1-layout eco1-check-route eco1-equiv \
	eco2-function eco2-hop-take eco2-layout eco2-check-route eco2-equiv \
	release-defs release-defs-fault tool-names tool-names-fault
ci_dual_targets ?= dual-function dual-xcheck dual-reenable-flags dual-count-wrap dual-merge-count dual-synth dual-place \
	dual-check-floorplan dual-check-floorplan-bad dual-early dual-route dual-check-route dual-release-def dual-release-def-fault dual-equiv dual-flag-proof \
	dual-mutant-proofs dual-hop-take
CI_THREADS ?= 8
CI_DUAL_THREADS ?= 6

ci:
	@mkdir -p $(BUILD)
	@THREADS=$(CI_THREADS) scripts/run_checks.sh $(ci_targets) > $(BUILD)/ci_four_lane.log 2>&1 & four_lane=$$!; \
	THREADS=$(CI_DUAL_THREADS) scripts/run_checks.sh $(ci_dual_targets) > $(BUILD)/ci_dual.log 2>&1 & dual=$$!; \
	wait $$four_lane; four_lane_status=$$?; wait $$dual; dual_status=$$?; \
	echo "===== four-lane block, ECO 1 and ECO 2"; cat $(BUILD)/ci_four_lane.log; \
	echo "===== dual-lane derivative"; cat $(BUILD)/ci_dual.log; \
	grep -h "^=== .* \(passed in\|FAILED after\)" $(BUILD)/ci_four_lane.log $(BUILD)/ci_dual.log; \
	[ $$four_lane_status -eq 0 ] && [ $$dual_status -eq 0 ]

# The routed stage against the CI bars, and the same check on a planted bad case
check-route: $(LAYOUT_DIR)/8_eco.odb
	$(PYTHON) scripts/check_route.py $(LAYOUT_DIR) --stage 8_eco $(CHECK_ROUTE_FLAGS)

check-route-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_route.py tests/cases/route_bad /dev/null > $(BUILD)/route_bad.log; then \
		cat $(BUILD)/route_bad.log; echo "check_route.py passed a bad routed stage"; exit 1; fi
	@sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/route_bad.log | sort | diff - tests/cases/route_bad/expected.txt \
		|| { cat $(BUILD)/route_bad.log; echo "check_route.py missed or added a fault"; exit 1; }
	@echo "check_route.py rejects the bad routed stage for its five faults"
