# Power estimate of a layout stage on the workload's own activity

.PHONY: power-estimate power-estimate-fault power-estimate-bench-fault power-record clean-power

# Stage under test
# POWER_LAYOUT_DIR may name another build's layout folder, which is only read.
POWER_STAGE ?= 6_grt
POWER_LAYOUT_DIR ?= $(LAYOUT_DIR)
POWER_DB := $(POWER_LAYOUT_DIR)/$(POWER_STAGE).odb
POWER_NAME ?= $(POWER_STAGE)
POWER_DIR := $(BUILD)/power/$(POWER_NAME)
POWER_MIN_ANNOTATED ?= 98
POWER_BENCH = $(BENCH_FILES) +test=workload
POWER_SCOPE := hakea_ier_tb/dut

# OpenROAD's timer computes the power, because on run F6's own inputs it gives sign-off's
# 128.3 mW, where the place-and-route tool's report gave 106.4 mW (Power of release 1.1,
# How the figures were made).
POWER_TIMER = openroad -exit -no_splash -threads $(THREADS) -log
power_session = env FLOW_HOME=$(FLOW_HOME) SDC_FUNC=$(SDC_FUNC) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	POWER_DEF=$(POWER_DIR)/stage.def POWER_SPEF=$(POWER_DIR)/stage.spef $(1) \
	$(POWER_TIMER) $(2) scripts/power_estimate.tcl > /dev/null

$(POWER_DIR)/$(TOP).v: $(POWER_DB) flow/write_netlist.tcl
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_DB) || { echo "no stage database $(POWER_DB)"; exit 1; }
	STAGE_DIR=$(POWER_DIR) STAGE_INPUT=$(POWER_DB) NETLIST_OUT=$@ \
		$(PNR_RUN) $(POWER_DIR)/netlist.log flow/write_netlist.tcl > /dev/null || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# Workload run on the stage's netlist
# The activity is written only once the bench has passed, so a failing run leaves none.
$(POWER_DIR)/workload.saif: $(POWER_DIR)/$(TOP).v $(wildcard tb/*.sv)
	@rm -f $@ $@.part
	@start=$$(date +%s); \
	$(call ACTIVITY_SIM_RUN,$< $(POWER_BENCH),hakea_ier_tb,$@.part,hakea_ier_tb.dut) > $(POWER_DIR)/workload.log 2>&1 \
		|| { grep -v warning $(POWER_DIR)/workload.log | tail -20; echo "the workload run failed on $<"; exit 1; }; \
	echo "simulation $$(( $$(date +%s) - start )) s" > $(POWER_DIR)/times.txt
	@grep -q "^BENCH PASS" $(POWER_DIR)/workload.log \
		|| { grep -v warning $(POWER_DIR)/workload.log | tail -20; echo "the workload run did not pass on $<"; exit 1; }
	@test -s $@.part || { echo "the workload run wrote no activity"; exit 1; }
	@mv $@.part $@

# Global routes and their parasitics
$(POWER_DIR)/stage.spef: $(POWER_DB) scripts/power_parasitics.tcl
	@mkdir -p $(POWER_DIR)
	@start=$$(date +%s); \
	env FLOW_HOME=$(FLOW_HOME) SDC_FUNC=$(SDC_FUNC) POWER_DB=$(POWER_DB) POWER_SPEF=$@.part POWER_DEF=$(POWER_DIR)/stage.def \
		$(PNR_RUN) $(POWER_DIR)/parasitics.log scripts/power_parasitics.tcl > /dev/null \
		|| { grep -v "^\[WARNING" $(POWER_DIR)/parasitics.log | tail -20; exit 1; }; \
	echo "global route $$(( $$(date +%s) - start )) s" > $(POWER_DIR)/route_time.txt
	@mv $@.part $@

# Power and its groups
# A second session holds the register data quiet, for the clock pins' share.
$(POWER_DIR)/groups.txt: $(POWER_DIR)/workload.saif $(POWER_DIR)/stage.spef scripts/power_estimate.tcl scripts/power_groups.py \
		mk/power.mk
	@rm -rf $(POWER_DIR)/workload $(POWER_DIR)/quiet
	@start=$$(date +%s); \
	$(call power_session,POWER_OUT=$(POWER_DIR)/workload POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE),$(POWER_DIR)/power.log) & workload=$$!; \
	$(call power_session,POWER_OUT=$(POWER_DIR)/quiet POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) POWER_QUIET_DATA=1,$(POWER_DIR)/quiet.log) & quiet=$$!; \
	wait $$workload || { grep -v "^\[WARNING" $(POWER_DIR)/power.log | tail -20; exit 1; }; \
	wait $$quiet || { grep -v "^\[WARNING" $(POWER_DIR)/quiet.log | tail -20; exit 1; }; \
	echo "power $$(( $$(date +%s) - start )) s" >> $(POWER_DIR)/times.txt
	@grep "^annotated" $(POWER_DIR)/power.log
	$(PYTHON) scripts/power_groups.py $(POWER_DIR)/workload/instances.tsv $(POWER_DIR)/$(TOP).v \
		--quiet $(POWER_DIR)/quiet/instances.tsv --title "$(POWER_NAME) typical corner, workload run" \
		--tsv $(POWER_DIR)/groups.tsv > $@.part
	@mv $@.part $@

power-estimate: $(POWER_DIR)/groups.txt
	@cat $<
	@cat $(POWER_DIR)/route_time.txt $(POWER_DIR)/times.txt

# The estimate must refuse an activity file that matches none of the netlist's nets,
# here the stage's own workload activity read under a scope that the SAIF lacks.
power-estimate-fault: $(POWER_DIR)/workload.saif $(POWER_DIR)/stage.spef
	@rm -rf $(POWER_DIR)/fault && mkdir -p $(POWER_DIR)/fault
	@if $(call power_session,POWER_OUT=$(POWER_DIR)/fault POWER_SAIF=$< POWER_SCOPE=hakea_ier_tb/lane,$(POWER_DIR)/fault/power.log); then \
		echo "the estimate passed an activity file that annotates nothing"; exit 1; fi
	@grep "^annotated" $(POWER_DIR)/fault/power.log
	@grep -q "^FAIL annotated" $(POWER_DIR)/fault/power.log \
		|| { grep -v "^\[WARNING" $(POWER_DIR)/fault/power.log | tail -20; echo "the estimate failed, but not on the annotation"; exit 1; }
	@echo "the estimate rejects an activity file that misses the netlist"

# The workload run must fail, and leave no activity, on a copy of the stage's netlist in
# which the output buffers of dm_i[0] and dm_i[1] drive each other's port.
bench_fault_dir := $(POWER_DIR)/bench_fault
power-estimate-bench-fault: $(POWER_DIR)/$(TOP).v
	@rm -rf $(bench_fault_dir) && mkdir -p $(bench_fault_dir)
	sed 's/\.X(dm_i\[0\])/.X(swap_pending)/; s/\.X(dm_i\[1\])/.X(dm_i[0])/; s/\.X(swap_pending)/.X(dm_i[1])/' $< > $(bench_fault_dir)/$(TOP).v
	@test "$$(diff $< $(bench_fault_dir)/$(TOP).v | grep -c '^>')" = 2 || { echo "the swap did not take"; exit 1; }
	@if $(MAKE) --no-print-directory $(bench_fault_dir)/workload.saif POWER_NAME=$(POWER_NAME)/bench_fault \
		POWER_LAYOUT_DIR=$(POWER_LAYOUT_DIR) > $(bench_fault_dir)/make.log 2>&1; then \
		echo "the workload run passed a netlist with two outputs swapped"; exit 1; fi
	@test ! -e $(bench_fault_dir)/workload.saif || { echo "the failing run left its activity"; exit 1; }
	@grep -m3 "^ERROR\|BENCH" $(bench_fault_dir)/workload.log
	@echo "the estimate stops on a netlist that fails the bench"

clean: clean-power
clean-power:
	rm -rf $(BUILD)/power

# Sign-off's power by unit and kind
# The sign-off run folder gives the layout, the typical extraction and the workload's
# per-pin activity. The timer runs twice, the second time with the register data held
# quiet, which splits each register's power between its clock pin and its data.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
POWER_RECORD_DIR := $(BUILD)/power/signoff
TYPICAL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
signoff_power_session = env FLOW_HOME=$(FLOW_HOME) SDC_FUNC=$(SDC_FUNC) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	POWER_DEF=$(POWER_SIGNOFF_DIR)/layout/final.def POWER_SPEF=$(POWER_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(POWER_SIGNOFF_DIR)/activity/activity.tcl POWER_OUT=$(POWER_RECORD_DIR)/$(1) POWER_QUIET_DATA=$(2) \
	$(POWER_TIMER) $(POWER_RECORD_DIR)/$(1).log scripts/power_estimate.tcl > /dev/null

power-record:
	@rm -rf $(POWER_RECORD_DIR) && mkdir -p $(POWER_RECORD_DIR)
	$(call signoff_power_session,workload,0) & $(call signoff_power_session,quiet,1) & wait
	@for run in workload quiet; do test -s $(POWER_RECORD_DIR)/$$run/instances.tsv \
		|| { tail -20 $(POWER_RECORD_DIR)/$$run.log; exit 1; }; done
	$(PYTHON) scripts/power_groups.py $(POWER_RECORD_DIR)/workload/instances.tsv $(POWER_SIGNOFF_DIR)/layout/final.v \
		--quiet $(POWER_RECORD_DIR)/quiet/instances.tsv --title "sign-off inputs" --tsv $(POWER_RECORD_DIR)/groups.tsv
	$(PYTHON) scripts/power_enables.py $(POWER_SIGNOFF_DIR)/layout/final.v \
		$(POWER_SIGNOFF_DIR)/activity/activity.tcl $(TYPICAL_LIBERTY)
