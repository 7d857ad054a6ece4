# Hand-off views and the whole sign-off

VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views signoff

$(VIEW_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).def flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) $(VIEW_DIR)/views_$*.log flow/views.tcl > /dev/null \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

views: $(patsubst %,$(VIEW_DIR)/$(TOP)_%.lib,$(VIEW_CORNERS)) $(FINAL_DIR)/$(TOP).gds clock-report
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(VIEW_DIR)/
	cp $(CLOCK_DIR)/skew_schedule.rpt $(VIEW_DIR)/
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_common.sdc $(VIEW_DIR)/
	@ls $(VIEW_DIR)

# Rebuilds every stage that changed, then runs the whole sign-off command and the
# project's own checks of what it does not measure.
signoff_checks ?= xcheck scan-shift hold-share utilization equiv check-route

signoff: views
	-$(SIGNOFF) run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) > $(BUILD)/signoff.log 2>&1; tail -40 $(BUILD)/signoff.log
	scripts/run_checks.sh $(signoff_checks)
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log || { echo "sign-off is not passed"; exit 1; }
