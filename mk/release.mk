# Released layouts as make rebuilds them
# The four-lane final DEF and ECO 1's must stay byte for byte those of release 1.3, and
# ECO 2's that of release 1.6, since the derivative shares the flow's scripts with them.
# The checksum files hold sha256sum's output for paths below the build folder.

RELEASE_DEFS := tests/cases/release_1_3.sha256
ECO2_RELEASE_DEFS := tests/cases/release_1_6.sha256

.PHONY: release-defs release-defs-fault

release-defs: $(FINAL_DIR)/$(TOP).def $(BUILD)/eco1/final/$(TOP).def $(BUILD)/eco2/final/$(TOP).def
	cd $(BUILD) && sha256sum --check --strict $(abspath $(RELEASE_DEFS)) $(abspath $(ECO2_RELEASE_DEFS))

# The comparison must fail on a copy of the base DEF with one cell moved by one site
release-defs-fault: $(FINAL_DIR)/$(TOP).def $(BUILD)/eco1/final/$(TOP).def
	@rm -rf $(BUILD)/release_defs_fault && mkdir -p $(BUILD)/release_defs_fault/final $(BUILD)/release_defs_fault/eco1/final
	@cp $(BUILD)/eco1/final/$(TOP).def $(BUILD)/release_defs_fault/eco1/final/
	@awk 'moved == 0 && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \) N ;$$/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; \
		moved = 1; print "moved:" $$0 > "/dev/stderr" } { print }' $(FINAL_DIR)/$(TOP).def \
		> $(BUILD)/release_defs_fault/final/$(TOP).def 2> $(BUILD)/release_defs_fault/moved.txt
	@grep -q "^moved:" $(BUILD)/release_defs_fault/moved.txt || { echo "no placed cell found to move"; exit 1; }
	@if (cd $(BUILD)/release_defs_fault && sha256sum --check --strict $(abspath $(RELEASE_DEFS))) > $(BUILD)/release_defs_fault/check.log 2>&1; then \
		echo "the comparison passed a DEF with a cell moved by one site"; exit 1; fi
	@grep -q "^final/$(TOP).def: FAILED" $(BUILD)/release_defs_fault/check.log || { cat $(BUILD)/release_defs_fault/check.log; exit 1; }
	@grep -q "^eco1/final/$(TOP).def: OK" $(BUILD)/release_defs_fault/check.log || { cat $(BUILD)/release_defs_fault/check.log; exit 1; }
	@echo "the comparison rejects the base DEF with one cell moved by one site"

# Release 1.6's derivative layout, checked the same way
DUAL_RELEASE_DEFS := tests/cases/release_1_6_dual.sha256

.PHONY: dual-release-def dual-release-def-fault

dual-release-def: dual-final
	cd $(BUILD) && sha256sum --check --strict $(abspath $(DUAL_RELEASE_DEFS))

# The comparison must fail on a copy of the derivative's DEF with one cell moved by one site
dual-release-def-fault: dual-final
	@rm -rf $(BUILD)/dual_release_def_fault && mkdir -p $(BUILD)/dual_release_def_fault/dual/final
	@awk 'moved == 0 && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \) N ;$$/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; \
		moved = 1; print "moved:" $$0 > "/dev/stderr" } { print }' $(BUILD)/dual/final/$(DUAL_TOP).def \
		> $(BUILD)/dual_release_def_fault/dual/final/$(DUAL_TOP).def 2> $(BUILD)/dual_release_def_fault/moved.txt
	@grep -q "^moved:" $(BUILD)/dual_release_def_fault/moved.txt || { echo "no placed cell found to move"; exit 1; }
	@if (cd $(BUILD)/dual_release_def_fault && sha256sum --check --strict $(abspath $(DUAL_RELEASE_DEFS))) \
		> $(BUILD)/dual_release_def_fault/check.log 2>&1; then \
		echo "the comparison passed a DEF with a cell moved by one site"; exit 1; fi
	@grep -q "^dual/final/$(DUAL_TOP).def: FAILED" $(BUILD)/dual_release_def_fault/check.log \
		|| { cat $(BUILD)/dual_release_def_fault/check.log; exit 1; }
	@echo "the comparison rejects the derivative's DEF with one cell moved"
