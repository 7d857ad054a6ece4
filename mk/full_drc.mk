# The kit's full DRC deck, extra rules included, on the released layouts
# Every level's own configuration leaves the extra rules out, as sign-off's release
# run does over 10,000 cells. These runs take a copy of that configuration with the
# extra rules on, so the levels' configurations stay as they are. Over an hour each,
# so outside CI.

FULL_DRC_DIR := $(BUILD)/full_drc
FULL_DRC_LEVELS := $(TOP)_eco2 $(DUAL_TOP)

.PHONY: full-drc $(addprefix full-drc-,$(FULL_DRC_LEVELS))

full-drc: $(addprefix full-drc-,$(FULL_DRC_LEVELS))

full-drc-$(TOP)_eco2: eco2 $(ECO2_DESIGN)
full-drc-$(DUAL_TOP): dual-gds

$(addprefix full-drc-,$(FULL_DRC_LEVELS)): full-drc-%:
	@mkdir -p $(FULL_DRC_DIR)
	$(PYTHON) scripts/full_drc_config.py signoff/$*.toml $(FULL_DRC_DIR)/$*.toml
	@start=$$(date +%s); \
	$(SIGNOFF) run $(FULL_DRC_DIR)/$*.toml --only drc --out $(FULL_DRC_DIR)/$* -j $(THREADS) \
		> $(FULL_DRC_DIR)/$*.log 2>&1; status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s, $(THREADS) threads, exit $$status" >> $(FULL_DRC_DIR)/$*.log; \
	tail -30 $(FULL_DRC_DIR)/$*.log; \
	$(PYTHON) -c "import json, sys; r = json.load(open('$(FULL_DRC_DIR)/$*/report.json')); \
		d = r['checks'].get('drc', {}); print('drc', d.get('status')); sys.exit(d.get('status') != 'pass')"
