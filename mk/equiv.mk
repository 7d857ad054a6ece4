# Equivalence of the netlist of the last layout stage with the RTL
# The proof goes in two steps: the RTL against the synthesized netlist, then that netlist
# against the layout's. Proved against the RTL in one step, the layout of release 1.2 left
# four product bits of a complex multiplier undecided after 1,800 s, where repair had
# restructured its cone, and the layout's clock gate copies had no partner in the RTL.

.PHONY: equiv equiv-fault clean-equiv

EQUIV_LAYOUT ?= $(LAYOUT_DIR)/8_eco.odb
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_NETLIST := $(EQUIV_BUILD)/layout.v
EQUIV_REF := $(EQUIV_BUILD)/ref/$(TOP).v

EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(patsubst %,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(SRAM_MASTERS))
EQUIV_CLOCKS := clk_core clk_adc pclk
EQUIV_BUDGET ?= 1800

# Scan is compared in functional mode, and the chain outputs, tied low in the RTL, are left out
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_LEFT_OUT := scan_out

equiv_job = $(EQUIV_JOB) --top $(TOP) --folder $(EQUIV_BUILD) \
	--reference ref/$(TOP).v $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	$(addprefix --constant ,$(EQUIV_HOLD)) $(addprefix --remove-port ,$(EQUIV_LEFT_OUT)) \
	--budget $(EQUIV_BUDGET) --threads $(THREADS)

$(EQUIV_NETLIST): $(EQUIV_LAYOUT) flow/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_INPUT=$(EQUIV_LAYOUT) NETLIST_OUT=$@ \
		$(PNR_RUN) $(@D)/netlist.log flow/write_netlist.tcl > /dev/null || { tail -20 $(@D)/netlist.log; exit 1; }

$(EQUIV_REF): $(RTL_FILES)
	@mkdir -p $(@D)
	$(call EQUIV_REFERENCE,$(RTL_FILES),$@,$(EQUIV_LEFT_OUT)) > $(@D)/reference.log 2>&1 \
		|| { tail -20 $(@D)/reference.log; exit 1; }

equiv_step = start=$$(date +%s); \
	($(call EQUIV_RUN,$(EQUIV_BUILD),$(1).yaml)) > $(EQUIV_BUILD)/$(1).out 2>&1; status=$$?; \
	tail -3 $(EQUIV_BUILD)/$(1).out; echo "$(2) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

equiv: $(EQUIV_NETLIST) $(EQUIV_REF) $(NETLIST)
	$(equiv_job) --netlist $(NETLIST) --candidate synth/$(TOP).v --job rtl.yaml
	@$(call equiv_step,rtl,RTL against the synthesized netlist)
	$(equiv_job) --netlist $(EQUIV_NETLIST) --candidate net/$(TOP).v --golden synth/$(TOP).v --job equiv.yaml
	@$(call equiv_step,equiv,synthesized netlist against the layout's)

# The check must prove a difference in a copy of the layout's netlist whose hop_sync is
# inverted.
equiv-fault: $(EQUIV_NETLIST) $(EQUIV_REF) $(NETLIST)
	$(equiv_job) --netlist $(NETLIST) --candidate synth/$(TOP).v --job rtl.yaml
	$(equiv_job) --netlist $(EQUIV_NETLIST) --candidate fault/$(TOP).v --golden synth/$(TOP).v --job fault.yaml \
		--invert-output hop_sync
	@start=$$(date +%s); \
	($(call EQUIV_RUN,$(EQUIV_BUILD),fault.yaml)) > $(EQUIV_BUILD)/fault.out 2>&1; status=$$?; \
	tail -5 $(EQUIV_BUILD)/fault.out; echo "check of the planted fault ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "the equivalence check passed a netlist with hop_sync inverted"; exit 1; fi; \
	test $$status -eq 1 || { echo "the equivalence check gave no answer on the planted fault"; exit 1; }
	@echo "the equivalence check rejects the inverted hop_sync"

clean: clean-equiv
clean-equiv:
	rm -rf $(EQUIV_BUILD)
