# ECO 1: STATUS.REPLACED, made in the metal layers of release 1.2 with its spare cells

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-sources eco1 eco1-synth eco1-layout

# Patched copies of the RTL and the testbench
$(ECO1_SRC)/.patched: $(RTL_FILES) $(wildcard tb/*.sv) eco/rtl.patch $(wildcard eco/tb.patch)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -s -d $(ECO1_SRC) -p1 < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -s -d $(ECO1_SRC) -p1 < eco/tb.patch; fi
	@touch $@

$(ECO1_DESIGN): design.json $(ECO1_SRC)/.patched
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); \
		d['files'] = ['$(ECO1_SRC)/' + f for f in d['files']]; \
		d['bench']['files'] = ['$(ECO1_SRC)/' + f for f in d['bench']['files']]; \
		json.dump(d, open('$@', 'w'), indent=2)"

eco1-sources: $(ECO1_DESIGN)

# Resynthesized patched RTL, the reference of the ECO's equivalence and sign-off
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v

eco1_synth_inputs := $(ECO1_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/kit.tcl tools/tools.mk

$(ECO1_DIR)/stamps/eco1_synth.sha256: | $(ECO1_SRC)/.patched

$(ECO1_NETLIST): $(ECO1_DIR)/stamps/eco1_synth.sha256
	@mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_RUN) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(ECO1_SYNTH_DIR)/results.rpt

# The ECO on release 1.2's final DEF
# The connections are found in the base's netlist and DEF, the spare cells are connected
# in an edit session, the changed nets alone are routed in a scratch session and spliced
# into the edited DEF, and the final session writes the netlist and parasitics.
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_DEF := $(ECO1_FINAL_DIR)/$(TOP).def
ECO1_FIND_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(patsubst %,$(SRAM_DIR)/lef/%.lef,$(SRAM_MASTERS))
ECO1_STAMPS := $(ECO1_DIR)/stamps

eco1_find_inputs := $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v scripts/eco1_find.py
eco1_edit_inputs := $(ECO1_DIR)/connections.tcl $(layout_common) flow/eco1_edit.tcl flow/eco1_settings.tcl
eco1_route_inputs := $(ECO1_DIR)/edit.def flow/kit.tcl flow/settings.tcl flow/eco1_route.tcl flow/eco1_settings.tcl
eco1_splice_inputs := $(ECO1_DIR)/route.def scripts/eco1_splice.py flow/eco1_db.tcl
eco1_final_inputs := $(ECO1_DIR)/8_eco1.odb $(timed_common) flow/eco1_final.tcl flow/extract.tcl flow/route_checks.tcl
eco1_gds_inputs := $(ECO1_DEF) scripts/def2gds.py flow/kit.tcl

$(ECO1_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_STAMPS)/eco1_find.sha256: | $(FINAL_DIR)/$(TOP).def
$(ECO1_STAMPS)/eco1_edit.sha256: | $(ECO1_DIR)/connections.tcl
$(ECO1_STAMPS)/eco1_route.sha256: | $(ECO1_DIR)/edit.def
$(ECO1_STAMPS)/eco1_splice.sha256: | $(ECO1_DIR)/route.def
$(ECO1_STAMPS)/eco1_final.sha256: | $(ECO1_DIR)/8_eco1.odb
$(ECO1_STAMPS)/eco1_gds.sha256: | $(ECO1_DEF)

eco1_session = start=$$(date +%s) && $(1) $(PNR_RUN) $(ECO1_DIR)/$(2).log flow/$(3).tcl > /dev/null \
	|| { tail -20 $(ECO1_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO1_DIR)/stage_times.txt

$(ECO1_DIR)/connections.tcl: $(ECO1_STAMPS)/eco1_find.sha256
	@mkdir -p $(ECO1_DIR)
	$(PYTHON) scripts/eco1_find.py $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(addprefix --lef ,$(ECO1_FIND_LEFS)) \
		--tcl $@ --report $(ECO1_DIR)/find.txt > $(ECO1_DIR)/find.log || { cat $(ECO1_DIR)/find.log; exit 1; }
	@sha256sum $(FINAL_DIR)/$(TOP).def > $(ECO1_DIR)/base_def.sha256

$(ECO1_DIR)/edit.def: $(ECO1_STAMPS)/eco1_edit.sha256
	$(call eco1_session,ECO1_DIR=$(ECO1_DIR) ECO1_BASE_DEF=$(FINAL_DIR)/$(TOP).def \
		ECO1_CONNECTIONS=$(ECO1_DIR)/connections.tcl,edit,eco1_edit)

$(ECO1_DIR)/route.def: $(ECO1_STAMPS)/eco1_route.sha256
	$(call eco1_session,ECO1_DIR=$(ECO1_DIR),route,eco1_route)

$(ECO1_DIR)/8_eco1.odb: $(ECO1_STAMPS)/eco1_splice.sha256
	$(PYTHON) scripts/eco1_splice.py $(ECO1_DIR)/edit.def $(ECO1_DIR)/route.def $(ECO1_DIR)/changed_nets.txt \
		$(ECO1_DIR)/rerouted_nets.txt $(ECO1_DIR)/spliced.def
	$(call eco1_session,ECO1_DIR=$(ECO1_DIR),db,eco1_db)

$(ECO1_DEF): $(ECO1_STAMPS)/eco1_final.sha256
	$(call eco1_session,STAGE_DIR=$(ECO1_DIR) STAGE_INPUT=$(ECO1_DIR)/8_eco1.odb CLOCK_TREE_BUILT=1 \
		FINAL_DIR=$(ECO1_FINAL_DIR),eco1,eco1_final)

$(ECO1_FINAL_DIR)/$(TOP).gds: $(ECO1_STAMPS)/eco1_gds.sha256
	klayout -zz -r scripts/def2gds.py -rd input=$(ECO1_DEF) -rd output=$@ \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		> $(ECO1_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL_DIR)/gds.log; exit 1; }

$(ECO1_FINAL_DIR)/$(TOP).v $(patsubst %,$(ECO1_FINAL_DIR)/$(TOP)_%.spef,slow typ fast): $(ECO1_DEF) ;

eco1: $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_NETLIST)
eco1-synth: $(ECO1_NETLIST)
eco1-layout: $(ECO1_DEF)

# Sign-off's slack check alone on the ECO, for its figures and its parasitics
ECO1_SIGNOFF_SLACK := $(ECO1_DIR)/signoff_slack

$(ECO1_SIGNOFF_SLACK)/report.json: $(ECO1_DEF) $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_NETLIST) $(ECO1_DESIGN) $(SDC_FILES) \
		signoff/$(TOP)_eco1.toml signoff/$(TOP)_eco1.limits.toml
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only slack --out $(ECO1_SIGNOFF_SLACK) -j $(THREADS) \
		> $(ECO1_SIGNOFF_SLACK).log 2>&1; tail -4 $(ECO1_SIGNOFF_SLACK).log
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

# The project's own checks on the ECO
# They are the base's targets, run again by make on the ECO's files. The ECO's own
# results are named old, so that the base's rules never rebuild them.
ECO1_KEEP := $(addprefix -o ,$(ECO1_DEF) $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_DIR)/8_eco1.odb $(ECO1_NETLIST) \
	$(ECO1_SIGNOFF_SLACK)/report.json)
eco1_make = $(MAKE) --no-print-directory $(ECO1_KEEP) STAMPS=$(ECO1_DIR)/check_stamps
ECO1_VIEW_VARS = FINAL_DIR=$(ECO1_FINAL_DIR) VIEW_DIR=$(ECO1_DIR)/views VIEW_WORK=$(ECO1_DIR)/views_work \
	VIEW_FAULT=$(ECO1_DIR)/views_fault SIGNOFF_SLACK=$(ECO1_SIGNOFF_SLACK) CLOCK_DIR=$(ECO1_DIR)/clock \
	MEASURE_DEF=$(ECO1_DEF)
ECO1_VERIFY_VARS = BUILD=$(ECO1_DIR)/verify DESIGN_FILES="$(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))" \
	BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(BENCH_FILES))" FLAG_CHECK=$(ECO1_SRC)/$(FLAG_CHECK) \
	TIME_SHIFT=$(ECO1_SRC)/$(TIME_SHIFT)

.PHONY: eco1-views eco1-views-check eco1-clock-report eco1-hold-share eco1-scan-shift eco1-equiv \
	eco1-check-floorplan eco1-check-route eco1-xcheck eco1-reenable-flags eco1-count-wrap eco1-merge-count

eco1-views: $(ECO1_SIGNOFF_SLACK)/report.json $(ECO1_FINAL_DIR)/$(TOP).gds
	$(eco1_make) base-views $(ECO1_VIEW_VARS)

eco1-views-check: eco1-views
	$(eco1_make) views-check $(ECO1_VIEW_VARS)

eco1-clock-report: $(ECO1_SIGNOFF_SLACK)/report.json
	$(eco1_make) clock-report $(ECO1_VIEW_VARS)

eco1-hold-share: $(ECO1_DEF)
	$(PYTHON) scripts/hold_share.py $(ECO1_DEF)

eco1-scan-shift: $(ECO1_DIR)/8_eco1.odb
	$(eco1_make) scan-shift SCAN_LAYOUT=$(ECO1_DIR)/8_eco1.odb SCAN_DIR=$(ECO1_DIR)/scan_shift

eco1-equiv: $(ECO1_DIR)/8_eco1.odb $(ECO1_NETLIST)
	$(eco1_make) equiv EQUIV_LAYOUT=$(ECO1_DIR)/8_eco1.odb EQUIV_BUILD=$(ECO1_DIR)/equiv \
		RTL_FILES="$(ECO1_RTL_FILES)" NETLIST=$(ECO1_NETLIST) SYNTH_DIR=$(ECO1_SYNTH_DIR)

# The routed layout holds fill cells, which the check leaves out, and the chains of
# the base
eco1-check-floorplan: $(ECO1_DEF) $(SCAN_TABLE)
	$(PYTHON) scripts/check_floorplan.py $(ECO1_DEF) --chains $(SCAN_TABLE)

eco1-check-route: $(ECO1_DEF)
	$(PYTHON) scripts/check_route.py $(ECO1_DIR) --stage 8_eco1

eco1-xcheck eco1-reenable-flags eco1-count-wrap eco1-merge-count: eco1-%: $(ECO1_DESIGN)
	$(eco1_make) $* $(ECO1_VERIFY_VARS)

# The handshake run must pass on the ECO's sources and fail on a copy whose REPLACED flag
# loads with ENABLE at 0
ECO1_FLAG_FAULT := $(ECO1_DIR)/flag_fault
ECO1_FLAG_BENCH = $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) +test=handshake

.PHONY: eco1-flag-fault
eco1-flag-fault: $(ECO1_DESIGN)
	@rm -rf $(ECO1_FLAG_FAULT) && mkdir -p $(ECO1_FLAG_FAULT)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_FLAG_FAULT)/
	@sed -i 's/^\(  assign offer_load = .*\) & cfg_enable;$$/\1;/' $(ECO1_FLAG_FAULT)/rtl/ier_quality.sv
	@if cmp -s $(ECO1_SRC)/rtl/ier_quality.sv $(ECO1_FLAG_FAULT)/rtl/ier_quality.sv; then \
		echo "the cfg_enable fault was not planted"; exit 1; fi
	@$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO1_SRC)/,$(DESIGN_FILES)) $(ECO1_FLAG_BENCH)) \
		> $(ECO1_FLAG_FAULT)/clean.log 2>&1; \
	grep -q "^BENCH PASS" $(ECO1_FLAG_FAULT)/clean.log \
		|| { grep -v warning $(ECO1_FLAG_FAULT)/clean.log | tail -20; echo "the handshake run fails on the ECO's sources"; exit 1; }
	@$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO1_FLAG_FAULT)/,$(DESIGN_FILES)) $(ECO1_FLAG_BENCH)) \
		> $(ECO1_FLAG_FAULT)/fault.log 2>&1; \
	if grep -q "^BENCH PASS" $(ECO1_FLAG_FAULT)/fault.log; then \
		echo "the handshake run passed the cfg_enable fault"; exit 1; fi; \
	grep "^ERROR.*REPLACED expected" $(ECO1_FLAG_FAULT)/fault.log \
		|| { grep -v warning $(ECO1_FLAG_FAULT)/fault.log | tail -20; echo "the run failed, but not on STATUS.REPLACED"; exit 1; }
	@echo "the handshake run rejects the cfg_enable fault"

eco1_signoff_checks ?= eco1-xcheck eco1-flag-fault eco1-reenable-flags eco1-count-wrap eco1-merge-count eco1-scan-shift \
	eco1-clock-report eco1-hold-share utilization eco1-equiv eco1-check-floorplan eco1-check-route eco1-views-check

# Bench, coverage and mutants on the patched RTL
.PHONY: eco1-function
eco1-function: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants --out $(ECO1_DIR)/signoff_function
