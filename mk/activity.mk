# Clock and enable shares of the large register groups in the workload run

ACTIVITY_MONITOR ?= tests/monitors/ier_activity.sv

.PHONY: activity

# The monitor prints its table at the end of the run, so a run without the table fails
activity:
	@mkdir -p $(BUILD)/activity
	$(call FOURSTATE_RUN,hakea_ier_tb,$(DESIGN_FILES) $(BENCH_FILES) $(ACTIVITY_MONITOR) +test=workload) \
		> $(BUILD)/activity/workload.log 2>&1 || { grep -v warning $(BUILD)/activity/workload.log | tail -20; exit 1; }
	@grep -q "^BENCH PASS" $(BUILD)/activity/workload.log || { grep "ERROR\|BENCH" $(BUILD)/activity/workload.log | head; exit 1; }
	@grep -q "^ACTIVITY cycles [1-9]" $(BUILD)/activity/workload.log || { echo "the monitor counted no cycles"; exit 1; }
	@sed -n 's/^ACTIVITY //p' $(BUILD)/activity/workload.log | tee $(BUILD)/activity/shares.txt
