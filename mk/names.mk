# Tool names stay in tools/
# Every other file speaks of synthesis, the router, the simulator and the equivalence
# check. The pattern is written with bracket classes, so that it does not match itself.
TOOL_NAMES := gate[s]yn|lay[p]nr|pop[p]y|eq[c]heck
name_search = grep -r -n -i -E '$(TOOL_NAMES)' --exclude-dir=.git --exclude-dir=tools --exclude-dir=build --exclude-dir=venv $(1)

.PHONY: tool-names tool-names-fault

tool-names:
	@if $(call name_search,.); then echo "tool names found outside tools/"; exit 1; fi
	@echo "no tool name outside tools/"

# The search must find a name planted in a copy of the documents
tool-names-fault:
	@rm -rf $(BUILD)/tool_names_fault && mkdir -p $(BUILD)/tool_names_fault
	@cp -r doc $(BUILD)/tool_names_fault/
	@name=Eq; name=$${name}Check; echo "Equivalence is proved by $$name." >> $(BUILD)/tool_names_fault/doc/plan.rst; \
		$(call name_search,$(BUILD)/tool_names_fault) > $(BUILD)/tool_names_found.txt; \
		grep -q "doc/plan.rst:.*$$name" $(BUILD)/tool_names_found.txt || { echo "the search missed the planted name"; exit 1; }
	@echo "the search finds the planted name"
