# Merged dwell strobes against DWELLS.MERGED, in the two runs whose strobes merge

MERGE_CHECK = tests/monitors/ier_merge_check.sv
MERGE_RUNS = strobes strobes_lead0

.PHONY: merge-count merge-count-fault

# A run that merged no strobe or checked no read proves nothing, so it fails too
merge-count:
	@mkdir -p $(BUILD)/merge_count
	@for run in $(MERGE_RUNS); do \
		log=$(BUILD)/merge_count/$$run.log; \
		$(call FOURSTATE_RUN,hakea_ier_tb,$(DESIGN_FILES) $(BENCH_FILES) $(MERGE_CHECK) +test=$$run) \
			> $$log 2>&1 || { grep -v warning $$log | tail -20; echo "the $$run run failed"; exit 1; }; \
		grep -q "^BENCH PASS" $$log || { grep "ERROR\|BENCH" $$log | head; exit 1; }; \
		grep -q "^MERGE CHECK .* merged [1-9][0-9]*, register reads checked [1-9]" $$log \
			|| { grep -v warning $$log | tail -20; echo "the $$run run merged no strobe or read no count"; exit 1; }; \
		echo "$$run: $$(sed -n 's/^MERGE CHECK //p' $$log)"; \
	done
	@echo "DWELLS.MERGED equals the strobes merged at the ports"

# The mutant that holds bit 0 of the count at 0 passes the bench, so each run must pass the
# bench and still fail on the merge check
merge-count-fault:
	@rm -rf $(BUILD)/merge_count_fault && mkdir -p $(BUILD)/merge_count_fault
	@cp -r rtl $(BUILD)/merge_count_fault/
	@patch -s -d $(BUILD)/merge_count_fault -p1 < tests/faults/merged_count_bit0.patch
	@for run in $(MERGE_RUNS); do \
		log=$(BUILD)/merge_count_fault/$$run.log; \
		if $(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(BUILD)/merge_count_fault/,$(DESIGN_FILES)) $(BENCH_FILES) $(MERGE_CHECK) +test=$$run) \
			> $$log 2>&1; then \
			echo "the $$run run passed a count whose bit 0 is held at 0"; exit 1; fi; \
		grep -q "^BENCH PASS" $$log || { grep -v warning $$log | tail -20; echo "the $$run run failed, but in the bench"; exit 1; }; \
		grep -q "u_merge_check: DWELLS.MERGED read as" $$log \
			|| { grep -v warning $$log | tail -20; echo "the $$run run failed, but not on the merge check"; exit 1; }; \
		echo "the $$run run rejects the fault merged_count_bit0"; \
	done
