# Scan chains: shift simulation on the layout netlist

.PHONY: scan-shift scan-shift-fault clean-scan-shift

# The chains are stitched during placement, and later stages keep them, so the last
# layout database gives the netlist.
place_inputs += flow/stitch.tcl
SCAN_LAYOUT ?= $(LAYOUT_DIR)/8_eco.odb
SCAN_TABLE := $(LAYOUT_DIR)/scan_chains.tsv
SCAN_DIR := $(BUILD)/scan_shift
SCAN_NETLIST := $(SCAN_DIR)/$(TOP).v
SCAN_VIEW := $(SCAN_DIR)/scan_chains.svh

$(SCAN_TABLE): $(LAYOUT_DIR)/4_place.odb
	@test -f $@ || { echo "placement left no chain table in $@"; exit 1; }

$(SCAN_NETLIST): $(SCAN_LAYOUT) flow/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	STAGE_DIR=$(SCAN_DIR) STAGE_INPUT=$(SCAN_LAYOUT) NETLIST_OUT=$@ \
		$(PNR_RUN) $(SCAN_DIR)/netlist.log flow/write_netlist.tcl > /dev/null || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

$(SCAN_VIEW): $(SCAN_TABLE) scripts/scan_bench.py
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_bench.py $< $@

scan-shift: $(SCAN_NETLIST) $(SCAN_VIEW)
	$(call SCAN_SIM_RUN,$(SCAN_NETLIST),$(SCAN_DIR)) > $(SCAN_DIR)/scan_shift.log 2>&1 \
		|| { grep -v warning $(SCAN_DIR)/scan_shift.log | tail -30; exit 1; }
	@grep "^SCAN PASS" $(SCAN_DIR)/scan_shift.log

# The simulation must fail on a copy of the netlist in which chain 5 has its flops at
# positions 500 and 501 swapped, and complain of those two positions alone.
fault_dir := $(SCAN_DIR)/fault
scan-shift-fault: $(SCAN_NETLIST) $(SCAN_VIEW)
	@rm -rf $(fault_dir) && mkdir -p $(fault_dir)
	$(PYTHON) scripts/swap_scan_links.py $(SCAN_NETLIST) $(SCAN_TABLE) 5 500 $(fault_dir)/$(TOP).v
	@if $(call SCAN_SIM_RUN,$(fault_dir)/$(TOP).v,$(SCAN_DIR)) > $(fault_dir)/scan_shift.log 2>&1; then \
		echo "the shift simulation passed a chain with two flops swapped"; exit 1; fi
	@grep -q "SCAN FAIL" $(fault_dir)/scan_shift.log || { tail -20 $(fault_dir)/scan_shift.log; exit 1; }
	@grep "ns: chain" $(fault_dir)/scan_shift.log > $(fault_dir)/mismatches.txt
	@if grep -v "chain 5 after [0-9]* shifts: position 50[01] " $(fault_dir)/mismatches.txt; then \
		echo "the shift simulation blamed another place"; exit 1; fi
	@echo "the shift simulation rejects the swapped flops of chain 5"

clean: clean-scan-shift
clean-scan-shift:
	rm -rf $(SCAN_DIR)
