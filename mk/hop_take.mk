# ECO 2's bench sessions, which the handshake run ends with, on the mended sources of both
# levels and on copies without the mend

HOP_TAKE_RUN := +test=handshake

# Without the mend the run must fail on the records of its first session, where the set is
# taken in the cycle before hop_sync, and on nothing else. The other two sessions take the
# set two cycles before and in the cycle of hop_sync, which the unmended design gets right.
HOP_TAKE_MISS := take in cycle h-1: QTABLE\[[0-9]*\] is

# Log of the mended run ($(1)), log of the unmended run ($(2)), level ($(3))
hop_take_verdict = grep -q "^BENCH PASS" $(1) \
		|| { grep -v warning $(1) | tail -20; echo "the handshake run fails on $(3)'s mended sources"; exit 1; }; \
	if grep -q "^BENCH PASS" $(2); then echo "the handshake run passed $(3)'s RTL without the mend"; exit 1; fi; \
	grep -q "^ERROR.*$(HOP_TAKE_MISS)" $(2) \
		|| { grep -v warning $(2) | tail -20; echo "the run failed without the mend, but not on the records"; exit 1; }; \
	if grep "^ERROR" $(2) | grep -v "$(HOP_TAKE_MISS)"; then \
		echo "the run failed without the mend on more than the records"; exit 1; fi

.PHONY: eco2-hop-take dual-hop-take

ECO2_HOP_TAKE := $(ECO2_DIR)/hop_take

eco2-hop-take: $(ECO2_DESIGN)
	@rm -rf $(ECO2_HOP_TAKE) && mkdir -p $(ECO2_HOP_TAKE)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_HOP_TAKE)/
	@patch -s -R -d $(ECO2_HOP_TAKE) -p1 < eco/eco2_rtl.patch
	@$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO2_SRC)/,$(DESIGN_FILES) $(BENCH_FILES)) $(HOP_TAKE_RUN)) \
		> $(ECO2_HOP_TAKE)/mended.log 2>&1; \
	$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO2_HOP_TAKE)/,$(DESIGN_FILES)) \
		$(addprefix $(ECO2_SRC)/,$(BENCH_FILES)) $(HOP_TAKE_RUN)) > $(ECO2_HOP_TAKE)/unmended.log 2>&1; \
	$(call hop_take_verdict,$(ECO2_HOP_TAKE)/mended.log,$(ECO2_HOP_TAKE)/unmended.log,ECO 2)
	@echo "eco2-hop-take: a set taken in the cycle before hop_sync is scored by ECO 2's RTL, and the RTL without the mend fails on $$(grep -c "^ERROR.*$(HOP_TAKE_MISS)" $(ECO2_HOP_TAKE)/unmended.log) records"

# The derivative's sources come from its design description, and its power store is the 512x32
DUAL_HOP_TAKE := $(DUAL_DIR)/hop_take

dual-hop-take: SRAM_MASTERS = $(DUAL_SRAM_MASTERS)
dual-hop-take: $(DUAL_DESIGN)
	@rm -rf $(DUAL_HOP_TAKE) && mkdir -p $(DUAL_HOP_TAKE)
	@cp -r $(DUAL_SRC)/rtl $(DUAL_HOP_TAKE)/
	@patch -s -R -d $(DUAL_HOP_TAKE) -p1 < eco/eco2_rtl.patch
	@files="$(call dual_json,d['files'])"; bench="$(call dual_json,d['bench']['files'])"; \
	unmended=$$(echo $$files | sed 's#$(DUAL_SRC)/rtl/#$(DUAL_HOP_TAKE)/rtl/#g'); \
	$(call FOURSTATE_RUN,hakea_ier_tb,$$files $$bench $(HOP_TAKE_RUN)) > $(DUAL_HOP_TAKE)/mended.log 2>&1; \
	$(call FOURSTATE_RUN,hakea_ier_tb,$$unmended $$bench $(HOP_TAKE_RUN)) > $(DUAL_HOP_TAKE)/unmended.log 2>&1; \
	$(call hop_take_verdict,$(DUAL_HOP_TAKE)/mended.log,$(DUAL_HOP_TAKE)/unmended.log,the derivative)
	@echo "dual-hop-take: a set taken in the cycle before hop_sync is scored by the derivative's RTL, and the RTL without the mend fails on $$(grep -c "^ERROR.*$(HOP_TAKE_MISS)" $(DUAL_HOP_TAKE)/unmended.log) records"
