# ECO 2: a hop set taken in the cycle before hop_sync serves the dwell that it announces,
# made in the metal layers of release 1.3 with its spare cells

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_DESIGN := $(ECO2_DIR)/design.json

.PHONY: eco2-sources

# Copies of the RTL and the testbench with ECO 1's patches, then ECO 2's
$(ECO2_SRC)/.patched: $(RTL_FILES) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -s -d $(ECO2_SRC) -p1 < eco/rtl.patch
	patch -s -d $(ECO2_SRC) -p1 < eco/tb.patch
	patch -s -d $(ECO2_SRC) -p1 < eco/eco2_rtl.patch
	if [ -f eco/eco2_tb.patch ]; then patch -s -d $(ECO2_SRC) -p1 < eco/eco2_tb.patch; fi
	@touch $@

$(ECO2_DESIGN): design.json $(ECO2_SRC)/.patched
	$(PYTHON) -c "import json; d = json.load(open('design.json')); \
		d['files'] = ['$(ECO2_SRC)/' + f for f in d['files']]; \
		d['bench']['files'] = ['$(ECO2_SRC)/' + f for f in d['bench']['files']]; \
		json.dump(d, open('$@', 'w'), indent=2)"

eco2-sources: $(ECO2_DESIGN)

# Resynthesized patched RTL, the reference of the ECO's equivalence and sign-off
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

eco2_synth_inputs := $(ECO2_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/kit.tcl tools/tools.mk

$(ECO2_DIR)/stamps/eco2_synth.sha256: | $(ECO2_SRC)/.patched

$(ECO2_NETLIST): $(ECO2_DIR)/stamps/eco2_synth.sha256
	@mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" $(SYNTH_RUN) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(ECO2_SYNTH_DIR)/results.rpt

# The ECO on release 1.3's final DEF, in ECO 1's steps: connections found in the base's
# netlist and DEF, spares connected in an edit session, the changed nets alone routed in
# a scratch session and spliced into the edited DEF, and the final session's views.
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_DEF := $(ECO2_FINAL_DIR)/$(TOP).def
ECO2_STAMPS := $(ECO2_DIR)/stamps

eco2_find_inputs := $(ECO1_DEF) $(ECO1_FINAL_DIR)/$(TOP).v scripts/eco2_find.py scripts/eco1_find.py
eco2_edit_inputs := $(ECO2_DIR)/connections.tcl $(layout_common) flow/eco2_edit.tcl flow/eco2_settings.tcl
eco2_route_inputs := $(ECO2_DIR)/edit.def flow/kit.tcl flow/settings.tcl flow/eco2_route.tcl flow/eco2_settings.tcl
eco2_splice_inputs := $(ECO2_DIR)/route.def scripts/eco1_splice.py flow/eco2_db.tcl
eco2_final_inputs := $(ECO2_DIR)/8_eco2.odb $(timed_common) flow/eco2_final.tcl flow/extract.tcl flow/route_checks.tcl
eco2_gds_inputs := $(ECO2_DEF) scripts/def2gds.py flow/kit.tcl

$(ECO2_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_STAMPS)/eco2_find.sha256: | $(ECO1_DEF)
$(ECO2_STAMPS)/eco2_edit.sha256: | $(ECO2_DIR)/connections.tcl
$(ECO2_STAMPS)/eco2_route.sha256: | $(ECO2_DIR)/edit.def
$(ECO2_STAMPS)/eco2_splice.sha256: | $(ECO2_DIR)/route.def
$(ECO2_STAMPS)/eco2_final.sha256: | $(ECO2_DIR)/8_eco2.odb
$(ECO2_STAMPS)/eco2_gds.sha256: | $(ECO2_DEF)

eco2_session = start=$$(date +%s) && $(1) $(PNR_RUN) $(ECO2_DIR)/$(2).log flow/$(3).tcl > /dev/null \
	|| { tail -20 $(ECO2_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO2_DIR)/stage_times.txt

$(ECO2_DIR)/connections.tcl: $(ECO2_STAMPS)/eco2_find.sha256
	@mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/eco2_find.py $(ECO1_FINAL_DIR)/$(TOP).v $(ECO1_DEF) $(addprefix --lef ,$(ECO1_FIND_LEFS)) \
		--tcl $@ --report $(ECO2_DIR)/find.txt > $(ECO2_DIR)/find.log || { cat $(ECO2_DIR)/find.log; exit 1; }
	@sha256sum $(ECO1_DEF) > $(ECO2_DIR)/base_def.sha256

$(ECO2_DIR)/edit.def: $(ECO2_STAMPS)/eco2_edit.sha256
	$(call eco2_session,ECO2_DIR=$(ECO2_DIR) ECO2_BASE_DEF=$(ECO1_DEF) \
		ECO2_CONNECTIONS=$(ECO2_DIR)/connections.tcl,edit,eco2_edit)

$(ECO2_DIR)/route.def: $(ECO2_STAMPS)/eco2_route.sha256
	$(call eco2_session,ECO2_DIR=$(ECO2_DIR),route,eco2_route)

$(ECO2_DIR)/8_eco2.odb: $(ECO2_STAMPS)/eco2_splice.sha256
	$(PYTHON) scripts/eco1_splice.py $(ECO2_DIR)/edit.def $(ECO2_DIR)/route.def $(ECO2_DIR)/changed_nets.txt \
		$(ECO2_DIR)/rerouted_nets.txt $(ECO2_DIR)/spliced.def
	$(call eco2_session,ECO2_DIR=$(ECO2_DIR),db,eco2_db)

$(ECO2_DEF): $(ECO2_STAMPS)/eco2_final.sha256
	$(call eco2_session,STAGE_DIR=$(ECO2_DIR) STAGE_INPUT=$(ECO2_DIR)/8_eco2.odb CLOCK_TREE_BUILT=1 \
		FINAL_DIR=$(ECO2_FINAL_DIR),eco2,eco2_final)

$(ECO2_FINAL_DIR)/$(TOP).gds: $(ECO2_STAMPS)/eco2_gds.sha256
	klayout -zz -r scripts/def2gds.py -rd input=$(ECO2_DEF) -rd output=$@ \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		> $(ECO2_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_FINAL_DIR)/gds.log; exit 1; }

$(ECO2_FINAL_DIR)/$(TOP).v $(patsubst %,$(ECO2_FINAL_DIR)/$(TOP)_%.spef,slow typ fast): $(ECO2_DEF) ;

.PHONY: eco2 eco2-synth eco2-layout
eco2: $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO2_NETLIST)
eco2-synth: $(ECO2_NETLIST)
eco2-layout: $(ECO2_DEF)

# Sign-off's slack check alone on the ECO, for its figures and its parasitics
ECO2_SIGNOFF_SLACK := $(ECO2_DIR)/signoff_slack

$(ECO2_SIGNOFF_SLACK)/report.json: $(ECO2_DEF) $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO2_NETLIST) $(ECO2_DESIGN) $(SDC_FILES) \
		signoff/$(TOP)_eco2.toml signoff/$(TOP)_eco1.limits.toml
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml --only slack --out $(ECO2_SIGNOFF_SLACK) -j $(THREADS) \
		> $(ECO2_SIGNOFF_SLACK).log 2>&1; tail -4 $(ECO2_SIGNOFF_SLACK).log
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

# The project's own checks on the ECO, the base's targets run again on its files
ECO2_KEEP := $(addprefix -o ,$(ECO2_DEF) $(ECO2_FINAL_DIR)/$(TOP).gds $(ECO2_DIR)/8_eco2.odb $(ECO2_NETLIST) \
	$(ECO2_SIGNOFF_SLACK)/report.json)
eco2_make = $(MAKE) --no-print-directory $(ECO2_KEEP) STAMPS=$(ECO2_DIR)/check_stamps
ECO2_VIEW_VARS = FINAL_DIR=$(ECO2_FINAL_DIR) VIEW_DIR=$(ECO2_DIR)/views VIEW_WORK=$(ECO2_DIR)/views_work \
	VIEW_FAULT=$(ECO2_DIR)/views_fault SIGNOFF_SLACK=$(ECO2_SIGNOFF_SLACK) CLOCK_DIR=$(ECO2_DIR)/clock \
	MEASURE_DEF=$(ECO2_DEF)
ECO2_VERIFY_VARS = BUILD=$(ECO2_DIR)/verify DESIGN_FILES="$(addprefix $(ECO2_SRC)/,$(DESIGN_FILES))" \
	BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(BENCH_FILES))" FLAG_CHECK=$(ECO2_SRC)/$(FLAG_CHECK) \
	TIME_SHIFT=$(ECO2_SRC)/$(TIME_SHIFT)

.PHONY: eco2-views eco2-views-check eco2-clock-report eco2-hold-share eco2-scan-shift eco2-equiv \
	eco2-check-floorplan eco2-check-route eco2-xcheck eco2-reenable-flags eco2-count-wrap eco2-merge-count eco2-function

eco2-views: $(ECO2_SIGNOFF_SLACK)/report.json $(ECO2_FINAL_DIR)/$(TOP).gds
	$(eco2_make) base-views $(ECO2_VIEW_VARS)

eco2-views-check: eco2-views
	$(eco2_make) views-check $(ECO2_VIEW_VARS)

eco2-clock-report: $(ECO2_SIGNOFF_SLACK)/report.json
	$(eco2_make) clock-report $(ECO2_VIEW_VARS)

eco2-hold-share: $(ECO2_DEF)
	$(PYTHON) scripts/hold_share.py $(ECO2_DEF)

eco2-scan-shift: $(ECO2_DIR)/8_eco2.odb
	$(eco2_make) scan-shift SCAN_LAYOUT=$(ECO2_DIR)/8_eco2.odb SCAN_DIR=$(ECO2_DIR)/scan_shift

eco2-equiv: $(ECO2_DIR)/8_eco2.odb $(ECO2_NETLIST)
	$(eco2_make) equiv EQUIV_LAYOUT=$(ECO2_DIR)/8_eco2.odb EQUIV_BUILD=$(ECO2_DIR)/equiv \
		RTL_FILES="$(ECO2_RTL_FILES)" NETLIST=$(ECO2_NETLIST) SYNTH_DIR=$(ECO2_SYNTH_DIR)

# The routed layout holds fill cells, which the check leaves out, and the chains of
# the base
eco2-check-floorplan: $(ECO2_DEF) $(SCAN_TABLE)
	$(PYTHON) scripts/check_floorplan.py $(ECO2_DEF) --chains $(SCAN_TABLE)

eco2-check-route: $(ECO2_DEF)
	$(PYTHON) scripts/check_route.py $(ECO2_DIR) --stage 8_eco2

eco2-xcheck eco2-reenable-flags eco2-count-wrap eco2-merge-count: eco2-%: $(ECO2_DESIGN)
	$(eco2_make) $* $(ECO2_VERIFY_VARS)

eco2_signoff_checks ?= eco2-xcheck eco2-hop-take eco2-reenable-flags eco2-count-wrap eco2-merge-count eco2-scan-shift \
	eco2-clock-report eco2-hold-share eco2-equiv eco2-check-floorplan eco2-check-route eco2-views-check

# Bench, coverage and mutants on the patched RTL
eco2-function: $(ECO2_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants --out $(ECO2_DIR)/signoff_function
