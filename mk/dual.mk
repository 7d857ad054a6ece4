# Dual-lane derivative hakea_ier_dual, built from copies of the four-lane sources

DUAL_TOP := hakea_ier_dual
DUAL_DIR := $(BUILD)/dual
DUAL_SRC := $(DUAL_DIR)/src
DUAL_DESIGN := $(DUAL_DIR)/design.json
DUAL_NEW_FILES := $(sort $(wildcard dual/rtl/*.sv dual/tb/*.sv))
DUAL_PATCHES := $(wildcard dual/rtl.patch dual/tb.patch dual/monitors.patch)

.PHONY: dual-sources

# Copies of the RTL and testbench with ECO 1's patches and ECO 2's bench patch, then the
# derivative's
# The top is renamed with its file before the derivative's patches apply.
$(DUAL_SRC)/.patched: $(RTL_FILES) $(wildcard tb/*.sv tests/monitors/*.sv) eco/rtl.patch eco/tb.patch \
		$(wildcard eco/eco2_tb.patch) $(DUAL_PATCHES) \
		$(DUAL_NEW_FILES)
	@rm -rf $(DUAL_SRC) && mkdir -p $(DUAL_SRC)
	cp -r rtl tb tests/monitors $(DUAL_SRC)/
	patch -s -d $(DUAL_SRC) -p1 < eco/rtl.patch
	patch -s -d $(DUAL_SRC) -p1 < eco/tb.patch
	if [ -f eco/eco2_tb.patch ]; then patch -s -d $(DUAL_SRC) -p1 < eco/eco2_tb.patch; fi
	mv $(DUAL_SRC)/rtl/$(TOP).sv $(DUAL_SRC)/rtl/$(DUAL_TOP).sv
	for file in $(DUAL_NEW_FILES); do cp $$file $(DUAL_SRC)/$${file#dual/}; done
	for file in $(DUAL_PATCHES); do patch -s -d $(DUAL_SRC) -p1 < $$file || exit 1; done
	@touch $@

# Design description of the derivative: the four-lane one with the renamed top, the
# new wrappers after the others and the bench's new files before its top
$(DUAL_DESIGN): design.json mk/dual.mk $(DUAL_SRC)/.patched
	$(PYTHON) -c "import json, os; d = json.load(open('design.json')); \
		src = '$(DUAL_SRC)/'; top = '$(DUAL_TOP)'; \
		new = [f[len('dual/'):] for f in '$(DUAL_NEW_FILES)'.split()]; \
		files = [f.replace('rtl/$(TOP).sv', 'rtl/' + top + '.sv') for f in d['files']]; \
		wrappers = [f for f in new if f.startswith('rtl/') and f not in files]; \
		last = max(i for i, f in enumerate(files) if os.path.basename(f).startswith('ier_sram_')); \
		files = files[:last + 1] + wrappers + files[last + 1:]; \
		bench = [f for f in new if f.startswith('tb/') and f not in d['bench']['files']]; \
		bench_files = d['bench']['files'][:-1] + bench + d['bench']['files'][-1:]; \
		d['top'] = top; d['files'] = [src + f for f in files]; \
		d['bench']['files'] = [src + f for f in bench_files]; \
		d['macros'] = d['macros'] + ['RM_IHPSG13_1P_512x32_c2_bm_bist']; \
		d['flow']['config'] = 'flow/dual/settings.tcl'; \
		json.dump(d, open('$@', 'w'), indent=2)"

dual-sources: $(DUAL_DESIGN)

# The derivative's flow
# The four-lane stage rules run again in the derivative's build folder, with its top,
# sources, memories and settings.
DUAL_SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
DUAL_RTL_FILES := $(addprefix $(DUAL_SRC)/,$(patsubst rtl/$(TOP).sv,rtl/$(DUAL_TOP).sv,$(RTL_FILES)) \
	$(patsubst dual/%,%,$(filter dual/rtl/%,$(DUAL_NEW_FILES))))
DUAL_LEVEL_FILES := $(sort $(wildcard flow/dual/*.tcl))
dual_make = $(MAKE) --no-print-directory BUILD=$(DUAL_DIR) TOP=$(DUAL_TOP) RTL_FILES="$(DUAL_RTL_FILES)" \
	SRAM_MASTERS="$(DUAL_SRAM_MASTERS)" LEVEL_SETTINGS=flow/dual/settings.tcl LEVEL_FILES="$(DUAL_LEVEL_FILES)"

.PHONY: dual-synth dual-floorplan dual-place dual-cts dual-grt dual-route dual-eco dual-final dual-gds dual-early

dual-synth dual-floorplan dual-place dual-cts dual-grt dual-route dual-eco dual-final dual-gds dual-early: dual-%: $(DUAL_DESIGN)
	$(dual_make) $*

# The derivative's own checks on its RTL and bench
dual_json = $$($(PYTHON) -c "import json; d = json.load(open('$(DUAL_DESIGN)')); print(' '.join($(1)))")
DUAL_VERIFY_VARS = DESIGN_FILES="$(call dual_json,d['files'])" BENCH_FILES="$(call dual_json,d['bench']['files'])" \
	XCHECK_BENCH=$(DUAL_SRC)/tb/hakea_ier_xcheck_tb.sv FLAG_CHECK=$(DUAL_SRC)/tb/ier_mask_flags_check.sv \
	TIME_SHIFT=$(DUAL_SRC)/tb/ier_seq_time_shift.sv MERGE_CHECK=$(DUAL_SRC)/monitors/ier_merge_check.sv

.PHONY: dual-xcheck dual-reenable-flags dual-count-wrap dual-merge-count dual-function

dual-xcheck dual-reenable-flags dual-count-wrap dual-merge-count: dual-%: $(DUAL_DESIGN)
	$(dual_make) $* $(DUAL_VERIFY_VARS)

# Bench, coverage and mutants on the derivative's RTL
dual-function: $(DUAL_DESIGN)
	$(SIGNOFF) run signoff/$(DUAL_TOP).toml --only lock,design,bench,coverage,mutants --out $(DUAL_DIR)/signoff_function

# Proofs on the quality unit's ENABLE handling and the REPLACED flag
.PHONY: dual-flag-proof
dual-flag-proof:
	dual/formal/run.sh $(BUILD)

# Proofs that mutant survivors 15, 17, 18, 20 and 27 change no output, with proofs of what they
# take from the units around them, each with a planted fault
.PHONY: dual-mutant-proofs
dual-mutant-proofs:
	dual/formal/mutant_proofs.sh $(BUILD)

# The derivative's layout checks and measurements
# They are the four-lane targets, run again in the derivative's build folder. Its keys
# in the pending list start with dual_.
DUAL_SIGNOFF_DEF := build/dual/final/$(DUAL_TOP).def

.PHONY: dual-check-route dual-equiv dual-scan-shift dual-clock-report dual-hold-share dual-utilization \
	dual-signoff-slack dual-views

dual-check-route: $(DUAL_DESIGN)
	$(dual_make) check-route CHECK_ROUTE_FLAGS="--settings flow/dual/settings.tcl --key-prefix dual_"

dual-equiv: $(DUAL_DESIGN)
	$(dual_make) equiv

dual-scan-shift: $(DUAL_DESIGN)
	$(dual_make) scan-shift SCAN_BENCH=$(DUAL_SRC)/tb/scan_shift_tb.sv

dual-clock-report dual-signoff-slack: dual-%: $(DUAL_DESIGN)
	$(dual_make) $* SIGNOFF_DEF=$(DUAL_SIGNOFF_DEF)

dual-hold-share dual-utilization: dual-%: $(DUAL_DESIGN)
	$(dual_make) $*

# Hand-off views
# The four-lane view rules run in the derivative's build folder, so the views land in
# build/dual/views and are compared with the derivative's routed block.
.PHONY: dual-views-check dual-views-fault

dual-views dual-views-check: dual-%: $(DUAL_DESIGN)
	$(dual_make) $(patsubst views,base-views,$*) SIGNOFF_DEF=$(DUAL_SIGNOFF_DEF)

# Each comparison fails once on a planted fault of the derivative's own views.
dual-views-fault: $(DUAL_DESIGN)
	$(dual_make) views-abstract-fault views-spef-fault views-slack-fault SIGNOFF_DEF=$(DUAL_SIGNOFF_DEF)

dual_signoff_checks ?= dual-xcheck dual-hop-take dual-reenable-flags dual-count-wrap dual-merge-count dual-scan-shift \
	dual-clock-report dual-hold-share dual-utilization dual-equiv dual-check-floorplan dual-check-route \
	dual-views-check dual-views-fault

# The whole sign-off of the derivative and its own checks
.PHONY: dual-signoff
dual-signoff: $(DUAL_DESIGN)
	$(dual_make) gds
	-$(SIGNOFF) run signoff/$(DUAL_TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DUAL_TOP) -j $(THREADS) \
		> $(BUILD)/signoff_dual.log 2>&1; tail -40 $(BUILD)/signoff_dual.log
	scripts/run_checks.sh $(dual_signoff_checks)
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff_dual.log || { echo "sign-off of $(DUAL_TOP) is not passed"; exit 1; }

# Layout picture of the derivative, written to doc/layout_dual.png
.PHONY: dual-layout-image
dual-layout-image: $(DUAL_DESIGN)
	$(dual_make) final
	TOP=$(DUAL_TOP) FINAL_DIR=$(DUAL_DIR)/final SRAM_MASTERS="$(DUAL_SRAM_MASTERS)" IMAGE=doc/layout_dual.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl > $(DUAL_DIR)/layout_image.log 2>&1 \
		|| { tail -20 $(DUAL_DIR)/layout_image.log; exit 1; }
