# Testbench on the synthesized netlist

.PHONY: gatesim

gatesim: $(NETLIST)
	$(SIGNOFF) run signoff/$(TOP).toml --only gatesim -j $(THREADS) --out $(BUILD)/signoff_gatesim
