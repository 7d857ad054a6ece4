# ECO 2: a hop set taken in the cycle before hop_sync serves the dwell that it announces,
# made in the metal layers of release 1.3 with its spare cells

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_RUNS := +test=hop_take_before_sync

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

# The design description with the bench's new run
$(ECO2_DESIGN): design.json mk/eco2.mk $(ECO2_SRC)/.patched
	$(PYTHON) -c "import json; d = json.load(open('design.json')); \
		d['files'] = ['$(ECO2_SRC)/' + f for f in d['files']]; \
		d['bench']['files'] = ['$(ECO2_SRC)/' + f for f in d['bench']['files']]; \
		d['bench']['plusargs'] = d['bench']['plusargs'] + '$(ECO2_RUNS)'.split(); \
		json.dump(d, open('$@', 'w'), indent=2)"

eco2-sources: $(ECO2_DESIGN)
