# Clock tree, hold buffer and utilization measurements

MEASURE_DEF ?= $(BUILD)/final/$(TOP).def
START_DEF := $(LAYOUT_DIR)/3_pdn.def
CLOCK_DIR := $(BUILD)/clock

# Parasitics as sign-off extracts them
# Sign-off leaves its own extraction of each corner beside its timing, and a run of the
# slack check alone writes them. The final stage's SPEF of the same RC corner comes from
# another extractor and put each SRAM clock offset up to 0.08 ns away from sign-off's, so
# the report takes sign-off's. Another DEF in MEASURE_DEF needs its own CLOCK_SPEF_*, or
# empty ones for the placement estimate.
SIGNOFF_SLACK := $(BUILD)/signoff_slack
SIGNOFF_DEF ?= build/final/$(TOP).def
CLOCK_SPEF_SLOW ?= $(SIGNOFF_SLACK)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_FAST ?= $(SIGNOFF_SLACK)/parasitics/fast_1p32V_m40C.spef
AREA_BAD := tests/cases/area_bad/placed.def

clock_report = CLOCK_DEF=$(MEASURE_DEF) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	CLOCK_THREADS=$(THREADS) $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl

.PHONY: clock-report clock-report-fault hold-share hold-share-fault utilization utilization-fault signoff-slack

# Sign-off's slack check alone, for its figures and its parasitics
# The configuration names the layout under build/, so the run must see the same DEF.
signoff-slack: $(SIGNOFF_SLACK)/report.json

$(SIGNOFF_SLACK)/report.json: $(FINAL_DIR)/$(TOP).def $(SDC_FILES) signoff/$(TOP).toml signoff/$(TOP).limits.toml
	@test "$$(realpath $(FINAL_DIR)/$(TOP).def)" = "$$(realpath $(SIGNOFF_DEF))" \
		|| { echo "sign-off times $(SIGNOFF_DEF), not $(FINAL_DIR)/$(TOP).def"; exit 1; }
	$(SIGNOFF) run signoff/$(TOP).toml --only slack --out $(SIGNOFF_SLACK) -j $(THREADS) > $(SIGNOFF_SLACK).log 2>&1; \
		tail -4 $(SIGNOFF_SLACK).log
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

$(SIGNOFF_SLACK)/parasitics/%.spef: $(SIGNOFF_SLACK)/report.json ;

# Insertion delay, skew and the skew schedule at both corners
clock-report: $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_OUT=$(CLOCK_DIR) $(clock_report)

# Skew schedule for the views
# It is written even where a target is missed, so that sign-off still runs, and
# clock-report judges the targets.
$(CLOCK_DIR)/skew_schedule.rpt: $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST) $(MEASURE_DEF) scripts/clock_report.tcl flow/settings.tcl $(LEVEL_FILES)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	-CLOCK_OUT=$(CLOCK_DIR) $(clock_report) > $(CLOCK_DIR)/schedule.log 2>&1
	@test -s $@ || { tail -20 $(CLOCK_DIR)/schedule.log; echo "the clock report wrote no skew schedule"; exit 1; }

# The SRAM clocks planned at +0.50 ns instead of -0.80 ns must fail the offset target, and
# an insertion goal of 1.0 ns the goal.
clock-report-fault: $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST)
	@mkdir -p $(CLOCK_DIR)_fault
	@if CLOCK_OUT=$(CLOCK_DIR)_fault SKEW_PLAN="sram_clk 0.50" $(clock_report) > $(CLOCK_DIR)_fault/report.log 2>&1; then \
		tail -40 $(CLOCK_DIR)_fault/report.log; echo "clock_report.tcl passed a plan that is 1.3 ns off"; exit 1; fi
	@grep "^FAIL offset_sram_clk_slow_ns" $(CLOCK_DIR)_fault/report.log \
		|| { tail -40 $(CLOCK_DIR)_fault/report.log; echo "clock_report.tcl failed, but not on the offset"; exit 1; }
	@echo "clock_report.tcl rejects the shifted plan"
	@if CLOCK_OUT=$(CLOCK_DIR)_fault CLOCK_INSERTION_GOAL=1.0 $(clock_report) > $(CLOCK_DIR)_fault/goal.log 2>&1; then \
		tail -40 $(CLOCK_DIR)_fault/goal.log; echo "clock_report.tcl passed an insertion goal of 1.0 ns"; exit 1; fi
	@grep "^FAIL insertion_goal_clk_core_slow_ns" $(CLOCK_DIR)_fault/goal.log \
		|| { tail -40 $(CLOCK_DIR)_fault/goal.log; echo "clock_report.tcl failed, but not on the insertion goal"; exit 1; }
	@echo "clock_report.tcl rejects an insertion goal of 1.0 ns"

# Hold buffers against their share of the standard-cell area
hold-share:
	$(PYTHON) scripts/hold_share.py $(MEASURE_DEF)

hold-share-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/hold_share.py $(AREA_BAD) > $(BUILD)/hold_share_bad.log; then \
		cat $(BUILD)/hold_share_bad.log; echo "hold_share.py passed 7% of hold cells"; exit 1; fi
	@grep -q "^FAIL hold_buffer_share_pct" $(BUILD)/hold_share_bad.log \
		|| { cat $(BUILD)/hold_share_bad.log; echo "hold_share.py failed, but not on the share"; exit 1; }
	@echo "hold_share.py rejects the planted hold cells"

# Utilization at the start of placement, from the placer's input
utilization: $(LAYOUT_DIR)/3_pdn.odb
	$(PYTHON) scripts/utilization.py $(START_DEF)

utilization-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/utilization.py $(AREA_BAD) > $(BUILD)/utilization_bad.log; then \
		cat $(BUILD)/utilization_bad.log; echo "utilization.py passed a core at 77%"; exit 1; fi
	@grep -q "^FAIL utilization_pct" $(BUILD)/utilization_bad.log \
		|| { cat $(BUILD)/utilization_bad.log; echo "utilization.py failed, but not on the utilization"; exit 1; }
	@echo "utilization.py rejects the crowded core"
