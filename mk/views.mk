# Hand-off views, their comparisons with flat timing and sign-off, and the whole sign-off

VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_FAULT := $(BUILD)/views_fault
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))
FINAL_SPEFS := $(patsubst %,$(FINAL_DIR)/$(TOP)_%.spef,$(VIEW_CORNERS))

.PHONY: views base-views views-check views-abstract views-spef views-slack views-abstract-fault views-spef-fault \
	views-slack-fault views-bad signoff

# The final stage writes the netlist and the parasitics of every corner beside its DEF.
$(FINAL_SPEFS) $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).def ;

# Session of the layout tool ($(1) script, $(2) log)
view_session = $(PNR_RUN) $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# Liberty model of each corner, and the LEF abstract with the slow one
$(VIEW_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def $(FINAL_SPEFS) flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(call view_session,flow/views.tcl,$(VIEW_WORK)/views_$*.log)

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_slow.lib

# Stand-alone SDC of each mode and corner ($* is MODE_CORNER)
$(VIEW_DIR)/$(TOP)_%.sdc: $(FINAL_DIR)/$(TOP).def $(FINAL_SPEFS) scripts/resolve_sdc.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) \
		$(call view_session,scripts/resolve_sdc.tcl,$(VIEW_WORK)/sdc_$*.log)

# Release 1.2's views in build/views, release 1.3's in build/eco1/views and release 1.6's,
# from ECO 2, in build/eco2/views
views: base-views eco1-views eco2-views

base-views: $(patsubst %,$(VIEW_DIR)/$(TOP)_%.lib,$(VIEW_CORNERS)) $(VIEW_DIR)/$(TOP).lef $(VIEW_SDCS) \
		$(FINAL_DIR)/$(TOP).gds $(CLOCK_DIR)/skew_schedule.rpt
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(FINAL_SPEFS) $(VIEW_DIR)/
	cp $(CLOCK_DIR)/skew_schedule.rpt $(VIEW_DIR)/
	@ls $(VIEW_DIR)

views-check: views-abstract views-spef views-slack

# Model against flat timing
# Both sides are timed with the corner's stand-alone functional SDC, flat on the routed
# database or through a top of one instance of the model.
$(VIEW_WORK)/ports_flat_%.dat: $(FINAL_DIR)/$(TOP).def $(FINAL_SPEFS) $(VIEW_DIR)/$(TOP)_func_%.sdc scripts/port_timing.tcl
	@mkdir -p $(VIEW_WORK)
	PORT_SIDE=flat VIEW_CORNER=$* PORT_SDC=$(VIEW_DIR)/$(TOP)_func_$*.sdc PORT_OUT=$@ \
		$(call view_session,scripts/port_timing.tcl,$(VIEW_WORK)/ports_flat_$*.log)

$(VIEW_WORK)/ports_model_%.dat: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_func_%.sdc scripts/port_timing.tcl
	@mkdir -p $(VIEW_WORK)
	PORT_SIDE=model VIEW_CORNER=$* PORT_SDC=$(VIEW_DIR)/$(TOP)_func_$*.sdc PORT_LIB=$< PORT_OUT=$@ \
		$(call view_session,scripts/port_timing.tcl,$(VIEW_WORK)/ports_model_$*.log)

views-abstract: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/ports_flat_$(corner).dat $(VIEW_WORK)/ports_model_$(corner).dat)
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/compare_abstract.py $(VIEW_WORK)/ports_flat_$$corner.dat $(VIEW_WORK)/ports_model_$$corner.dat \
			--name abstract_$$corner || status=1; done; exit $$status

# A model with the clock-to-output of hop_valid 10% too slow must fail on that port alone.
views-abstract-fault: $(VIEW_WORK)/ports_flat_slow.dat $(VIEW_DIR)/$(TOP)_slow.lib
	@mkdir -p $(VIEW_FAULT)
	$(PYTHON) scripts/scale_arc.py $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_FAULT)/$(TOP)_slow.lib \
		--pin hop_valid --timing-type rising_edge --factor 1.1
	PORT_SIDE=model VIEW_CORNER=slow PORT_SDC=$(VIEW_DIR)/$(TOP)_func_slow.sdc PORT_LIB=$(VIEW_FAULT)/$(TOP)_slow.lib \
		PORT_OUT=$(VIEW_FAULT)/ports_model_slow.dat $(call view_session,scripts/port_timing.tcl,$(VIEW_FAULT)/ports_model_slow.log)
	@if $(PYTHON) scripts/compare_abstract.py $(VIEW_WORK)/ports_flat_slow.dat $(VIEW_FAULT)/ports_model_slow.dat \
		--name abstract_fault > $(VIEW_FAULT)/abstract.log; then \
		cat $(VIEW_FAULT)/abstract.log; echo "compare_abstract.py passed a model with a slow hop_valid"; exit 1; fi
	@grep "^FAIL" $(VIEW_FAULT)/abstract.log | grep -qv "^FAIL abstract_fault: hop_valid " \
		&& { cat $(VIEW_FAULT)/abstract.log; echo "compare_abstract.py failed on more than hop_valid"; exit 1; } || true
	@grep "^FAIL abstract_fault: hop_valid late clock-to-output" $(VIEW_FAULT)/abstract.log
	@echo "compare_abstract.py rejects the model with the scaled hop_valid arc"

# Parasitics read by OpenSTA against the routed netlist
spef_check = TOP=$(TOP) SPEF_FILE=$(1) SPEF_CORNER=$(2) SPEF_NETLIST=$(FINAL_DIR)/$(TOP).v SPEF_OUT=$(3) \
	sta -no_splash -exit scripts/check_spef.tcl

views-spef: $(FINAL_SPEFS) $(FINAL_DIR)/$(TOP).v
	@mkdir -p $(VIEW_WORK)
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(call spef_check,$(FINAL_DIR)/$(TOP)_$$corner.spef,$$corner,$(VIEW_WORK)) > $(VIEW_WORK)/spef_$$corner.txt 2>&1 \
			|| status=1; grep "^PASS\|^FAIL\|^note" $(VIEW_WORK)/spef_$$corner.txt || tail -5 $(VIEW_WORK)/spef_$$corner.txt; \
		done; exit $$status

# The slow SPEF with the parasitics of its hundredth net cut out must fail.
views-spef-fault: $(FINAL_DIR)/$(TOP)_slow.spef $(FINAL_DIR)/$(TOP).v
	@mkdir -p $(VIEW_FAULT)
	awk '/^\*D_NET/ && ++count == 100 {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
		$(FINAL_DIR)/$(TOP)_slow.spef > $(VIEW_FAULT)/$(TOP)_cut.spef
	@if $(call spef_check,$(VIEW_FAULT)/$(TOP)_cut.spef,slow,$(VIEW_FAULT)) > $(VIEW_FAULT)/spef.log 2>&1; then \
		cat $(VIEW_FAULT)/spef.log; echo "check_spef.tcl passed a SPEF with a net cut out"; exit 1; fi
	@grep "^FAIL spef $(TOP)_cut.spef: .* 1 of them loaded" $(VIEW_FAULT)/spef.log
	@echo "check_spef.tcl rejects the SPEF with a net cut out"

# Worst slacks with the stand-alone SDC against sign-off's
slack_dats := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/slack_$(mode)_$(corner).dat))

$(VIEW_WORK)/slack_%.dat: $(FINAL_DIR)/$(TOP).def $(FINAL_SPEFS) $(VIEW_DIR)/$(TOP)_%.sdc scripts/mode_slack.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) SLACK_OUT=$@ \
		SLACK_SPEF=$(FINAL_DIR)/$(TOP)_$(word 2,$(subst _, ,$*)).spef SLACK_SDC=$(VIEW_DIR)/$(TOP)_$*.sdc \
		$(call view_session,scripts/mode_slack.tcl,$(VIEW_WORK)/slack_$*.log)

views-slack: $(slack_dats) $(SIGNOFF_SLACK)/report.json
	$(PYTHON) scripts/compare_slack.py $(SIGNOFF_SLACK)/report.json $(slack_dats)

# The functional SDC of the slow corner with every mean arrival set to 0, as if the port
# budgets counted from the clock pins, must fail on the slow setup slack.
views-slack-fault: $(VIEW_DIR)/$(TOP)_func_slow.sdc $(SIGNOFF_SLACK)/report.json
	@mkdir -p $(VIEW_FAULT)
	sed 's/^array set mean_arrival .*/array set mean_arrival {clk_core 0.0 clk_adc 0.0 pclk 0.0}/' \
		$(VIEW_DIR)/$(TOP)_func_slow.sdc > $(VIEW_FAULT)/$(TOP)_func_slow.sdc
	@! cmp -s $(VIEW_DIR)/$(TOP)_func_slow.sdc $(VIEW_FAULT)/$(TOP)_func_slow.sdc
	VIEW_MODE=func VIEW_CORNER=slow SLACK_OUT=$(VIEW_FAULT)/slack_func_slow.dat SLACK_SPEF=$(FINAL_DIR)/$(TOP)_slow.spef \
		SLACK_SDC=$(VIEW_FAULT)/$(TOP)_func_slow.sdc $(call view_session,scripts/mode_slack.tcl,$(VIEW_FAULT)/slack.log)
	@if $(PYTHON) scripts/compare_slack.py $(SIGNOFF_SLACK)/report.json $(VIEW_FAULT)/slack_func_slow.dat \
		> $(VIEW_FAULT)/slack_compare.log; then \
		cat $(VIEW_FAULT)/slack_compare.log; echo "compare_slack.py passed budgets counted from the clock pins"; exit 1; fi
	@grep "^FAIL setup_slack_func_slow_1p08V_125C" $(VIEW_FAULT)/slack_compare.log
	@echo "compare_slack.py rejects the SDC without the mean arrivals"

# Both comparisons on small planted inputs, without a database: a parse failure, a port
# and a pin missing on either side, an arc timed on one side only and a 30 ps mismatch
# for the model, and a slack 295 ps off, a figure missing and a parse failure for the SDC.
views_bad := tests/cases/views_bad
views-bad:
	@mkdir -p $(VIEW_FAULT)
	@if $(PYTHON) scripts/compare_abstract.py $(views_bad)/flat.dat $(views_bad)/model.dat --name abstract_bad \
		> $(VIEW_FAULT)/abstract_bad.log; then \
		cat $(VIEW_FAULT)/abstract_bad.log; echo "compare_abstract.py passed the bad case"; exit 1; fi
	@if $(PYTHON) scripts/compare_slack.py $(views_bad)/report.json $(views_bad)/slack_func_slow.dat \
		$(views_bad)/slack_shift_fast.dat > $(VIEW_FAULT)/slack_bad.log; then \
		cat $(VIEW_FAULT)/slack_bad.log; echo "compare_slack.py passed the bad case"; exit 1; fi
	@cat $(VIEW_FAULT)/abstract_bad.log $(VIEW_FAULT)/slack_bad.log | grep "^FAIL" | LC_ALL=C sort \
		| diff - $(views_bad)/expected.txt || { echo "the comparisons missed or added a fault"; exit 1; }
	@echo "compare_abstract.py and compare_slack.py reject the bad case for its eight faults"

# Rebuilds every stage that changed, then runs the whole sign-off command and the
# project's own checks of what it does not measure, on release 1.2's layout, on ECO 1's
# and on the dual-lane derivative's. SIGNOFF_FLAGS=--record writes the runs' figures
# to runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars.
signoff_checks ?= xcheck reenable-flags count-wrap merge-count scan-shift clock-report hold-share utilization equiv \
	check-floorplan check-route views-check
SIGNOFF_FLAGS ?=

signoff: views dual-views
	-$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) > $(BUILD)/signoff.log 2>&1; tail -40 $(BUILD)/signoff.log
	-$(SIGNOFF) run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco1 \
		> $(BUILD)/signoff_eco1.log 2>&1; tail -40 $(BUILD)/signoff_eco1.log
	-$(SIGNOFF) run signoff/$(TOP)_eco2.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco2 \
		> $(BUILD)/signoff_eco2.log 2>&1; tail -40 $(BUILD)/signoff_eco2.log
	-$(SIGNOFF) run signoff/$(DUAL_TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DUAL_TOP) \
		> $(BUILD)/signoff_dual.log 2>&1; tail -40 $(BUILD)/signoff_dual.log
	scripts/run_checks.sh $(signoff_checks) $(eco1_signoff_checks) $(eco2_signoff_checks) $(dual_signoff_checks)
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log || { echo "sign-off of $(TOP) is not passed"; exit 1; }
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff_eco1.log || { echo "sign-off of $(TOP)_eco1 is not passed"; exit 1; }
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff_eco2.log || { echo "sign-off of $(TOP)_eco2 is not passed"; exit 1; }
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff_dual.log || { echo "sign-off of $(DUAL_TOP) is not passed"; exit 1; }
