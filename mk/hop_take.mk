# ECO 2's bench sessions, which the handshake run ends with, on the mended sources of both
# levels and on two copies of each level's RTL: one without the mend, and one with late_take
# held at 0

HOP_TAKE_RUN := +test=handshake

# Without the mend the run must fail on the records of the sessions that take the set in the
# cycle before hop_sync, at every lead that the run takes, and on nothing else. The sessions
# that take it two cycles before and in the cycle of hop_sync are right without the mend. With
# late_take held at 0 only the session at HOP_LEAD 0 may fail, because there alone the dwell
# starts in the cycle of its hop_sync.
HOP_TAKE_MISS := take in cycle h-1: QTABLE\[[0-9]*\] is
LATE_TAKE_MISS := lead 0, $(HOP_TAKE_MISS)
LATE_TAKE_UPDATE := late_take <= sync_q & hop_taken & ~announced;

# late_take held at 0 in a copy of the sequencer ($(1)), which must hold its update exactly once
hold_late_take = [ "$$(grep -cF "$(LATE_TAKE_UPDATE)" $(1))" = 1 ] \
		|| { echo "$(1) does not hold the late_take update once"; exit 1; }; \
	sed -i "s/$(LATE_TAKE_UPDATE)/late_take <= 1'b0;/" $(1); \
	if grep -qF "$(LATE_TAKE_UPDATE)" $(1); then echo "late_take is not held at 0 in $(1)"; exit 1; fi

# A copy's log ($(1)) must end in a failure ($(2) names the copy), and every error that the
# bench counted must be one of the displayed lines matching $(3)
hop_take_miss = if grep -q "^BENCH PASS" $(1); then echo "the handshake run passed $(2)"; exit 1; fi; \
	misses=$$(grep -c "^ERROR.*$(3)" $(1)); \
	total=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $(1)); \
	if [ "$$misses" = 0 ] || [ "$$total" != "$$misses" ]; then \
		grep -v warning $(1) | tail -20; \
		echo "the handshake run failed on $(2) with $${total:-no count of} errors, $$misses of them on the records"; exit 1; fi

# Record errors in a log ($(1)) by lead, such as "8 records at lead 64 and 8 at lead 0"
hop_take_counts = $$(sed -n 's/^ERROR.* lead \([0-9]*\), $(HOP_TAKE_MISS).*/\1/p' $(1) | sort -rn | uniq -c \
	| awk '{ printf "%s%s%s at lead %s", (NR > 1 ? " and " : ""), $$1, (NR > 1 ? "" : " records"), $$2 }')

# Logs of the mended run and the two copies in folder $(1), for level $(2) and target $(3)
hop_take_verdict = grep -q "^BENCH PASS" $(1)/mended.log \
		|| { grep -v warning $(1)/mended.log | tail -20; echo "the handshake run fails on $(2)'s mended sources"; exit 1; }; \
	$(call hop_take_miss,$(1)/unmended.log,$(2)'s RTL without the mend,$(HOP_TAKE_MISS)); \
	leads=$$(sed -n 's/^NOTE.*: lead \([0-9]*\), take in cycle h-1: set .*/\1/p' $(1)/mended.log | sort -u); \
	missed=$$(sed -n 's/^ERROR.* lead \([0-9]*\), $(HOP_TAKE_MISS).*/\1/p' $(1)/unmended.log | sort -u); \
	if [ -z "$$leads" ] || [ "$$leads" != "$$missed" ]; then \
		echo "the mended run takes in cycle h-1 at leads" $$leads "and the RTL without the mend fails at" $$missed; exit 1; fi; \
	$(call hop_take_miss,$(1)/held.log,$(2)'s RTL with late_take held at 0,$(LATE_TAKE_MISS)); \
	echo "$(3): the handshake run passes $(2)'s RTL, and its take in cycle h-1 fails on" \
		"$(call hop_take_counts,$(1)/unmended.log) without the mend, and on" \
		"$(call hop_take_counts,$(1)/held.log) with late_take held at 0, with no other error"

.PHONY: eco2-hop-take dual-hop-take

ECO2_HOP_TAKE := $(ECO2_DIR)/hop_take

eco2-hop-take: $(ECO2_DESIGN)
	@rm -rf $(ECO2_HOP_TAKE) && mkdir -p $(ECO2_HOP_TAKE)/unmended $(ECO2_HOP_TAKE)/held
	@cp -r $(ECO2_SRC)/rtl $(ECO2_HOP_TAKE)/unmended/
	@patch -s -R -d $(ECO2_HOP_TAKE)/unmended -p1 < eco/eco2_rtl.patch
	@cp -r $(ECO2_SRC)/rtl $(ECO2_HOP_TAKE)/held/
	@$(call hold_late_take,$(ECO2_HOP_TAKE)/held/rtl/ier_seq.sv)
	@$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO2_SRC)/,$(DESIGN_FILES) $(BENCH_FILES)) $(HOP_TAKE_RUN)) \
		> $(ECO2_HOP_TAKE)/mended.log 2>&1; \
	for copy in unmended held; do \
		$(call FOURSTATE_RUN,hakea_ier_tb,$(addprefix $(ECO2_HOP_TAKE)/$$copy/,$(DESIGN_FILES)) \
			$(addprefix $(ECO2_SRC)/,$(BENCH_FILES)) $(HOP_TAKE_RUN)) > $(ECO2_HOP_TAKE)/$$copy.log 2>&1; \
	done; \
	$(call hop_take_verdict,$(ECO2_HOP_TAKE),ECO 2,$@)

# The derivative's sources come from its design description, and its power store is the 512x32
DUAL_HOP_TAKE := $(DUAL_DIR)/hop_take

dual-hop-take: SRAM_MASTERS = $(DUAL_SRAM_MASTERS)
dual-hop-take: $(DUAL_DESIGN)
	@rm -rf $(DUAL_HOP_TAKE) && mkdir -p $(DUAL_HOP_TAKE)/unmended $(DUAL_HOP_TAKE)/held
	@cp -r $(DUAL_SRC)/rtl $(DUAL_HOP_TAKE)/unmended/
	@patch -s -R -d $(DUAL_HOP_TAKE)/unmended -p1 < eco/eco2_rtl.patch
	@cp -r $(DUAL_SRC)/rtl $(DUAL_HOP_TAKE)/held/
	@$(call hold_late_take,$(DUAL_HOP_TAKE)/held/rtl/ier_seq.sv)
	@files="$(call dual_json,d['files'])"; bench="$(call dual_json,d['bench']['files'])"; \
	$(call FOURSTATE_RUN,hakea_ier_tb,$$files $$bench $(HOP_TAKE_RUN)) > $(DUAL_HOP_TAKE)/mended.log 2>&1; \
	for copy in unmended held; do \
		copy_files=$$(echo $$files | sed "s#$(DUAL_SRC)/rtl/#$(DUAL_HOP_TAKE)/$$copy/rtl/#g"); \
		$(call FOURSTATE_RUN,hakea_ier_tb,$$copy_files $$bench $(HOP_TAKE_RUN)) > $(DUAL_HOP_TAKE)/$$copy.log 2>&1; \
	done; \
	$(call hop_take_verdict,$(DUAL_HOP_TAKE),the derivative,$@)
