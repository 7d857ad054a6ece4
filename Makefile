# Hakea-IER implementation

include tools/tools.mk

TOP := hakea_ier
THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/hakea_ier_func.sdc
SDC_SHIFT := constraints/hakea_ier_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final
STAMPS := $(BUILD)/stamps

export TOP THREADS FLOW_HOME RTL_FILES SDC_FUNC SDC_SHIFT SYNTH_DIR NETLIST FINAL_DIR

.PHONY: synth floorplan place cts grt route eco final gds layout-image check-floorplan check-floorplan-bad early clean FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
grt: $(LAYOUT_DIR)/6_grt.odb
route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
final: $(FINAL_DIR)/$(TOP).def
gds: $(FINAL_DIR)/$(TOP).gds

# Stage inputs
# LEVEL_FILES are the settings and floorplan scripts of another level, given by its make include.
LEVEL_FILES ?=
layout_common := $(SDC_FILES) flow/kit.tcl flow/settings.tcl flow/repair.tcl flow/load.tcl tools/tools.mk $(LEVEL_FILES)
synth_inputs := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/kit.tcl tools/tools.mk
floorplan_inputs := $(NETLIST) $(layout_common) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
scan_inputs := $(LAYOUT_DIR)/1_floorplan.odb $(layout_common) flow/scan.tcl
pdn_inputs := $(LAYOUT_DIR)/2_scan.odb $(layout_common) flow/pdn.tcl flow/spares.tcl
place_inputs := $(LAYOUT_DIR)/3_pdn.odb $(layout_common) flow/place.tcl flow/stitch.tcl flow/taps.tcl flow/spares.tcl
timed_common := $(SDC_FILES) flow/kit.tcl flow/settings.tcl flow/repair.tcl flow/load_corners.tcl tools/tools.mk $(LEVEL_FILES)
cts_inputs := $(LAYOUT_DIR)/4_place.odb $(timed_common) flow/cts.tcl flow/taps.tcl
grt_inputs := $(LAYOUT_DIR)/5_cts.odb $(timed_common) flow/grt.tcl
route_inputs := $(LAYOUT_DIR)/6_grt.odb $(timed_common) flow/route.tcl flow/extract.tcl flow/route_checks.tcl
eco_inputs := $(LAYOUT_DIR)/7_route.odb $(timed_common) flow/eco.tcl flow/extract.tcl flow/route_checks.tcl
final_inputs := $(LAYOUT_DIR)/8_eco.odb $(timed_common) flow/final.tcl flow/extract.tcl
gds_inputs := $(FINAL_DIR)/$(TOP).def scripts/def2gds.py flow/kit.tcl

# Content stamps
# A stamp lists the hashes of a stage's inputs and is rewritten only when they change,
# so a stage reruns when the content of an input changes, not its time.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: | $(NETLIST)
$(STAMPS)/scan.sha256: | $(LAYOUT_DIR)/1_floorplan.odb
$(STAMPS)/pdn.sha256: | $(LAYOUT_DIR)/2_scan.odb
$(STAMPS)/place.sha256: | $(LAYOUT_DIR)/3_pdn.odb
$(STAMPS)/cts.sha256: | $(LAYOUT_DIR)/4_place.odb
$(STAMPS)/grt.sha256: | $(LAYOUT_DIR)/5_cts.odb
$(STAMPS)/route.sha256: | $(LAYOUT_DIR)/6_grt.odb
$(STAMPS)/eco.sha256: | $(LAYOUT_DIR)/7_route.odb
$(STAMPS)/final.sha256: | $(LAYOUT_DIR)/8_eco.odb
$(STAMPS)/gds.sha256: | $(FINAL_DIR)/$(TOP).def

# Synthesis
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(SYNTH_DIR)/results.rpt

# Layout stages
# Each stage reads the database of the one before and leaves its own database and DEF.
# stage_times.txt collects the wall time of every stage run.
layout_stage = mkdir -p $(LAYOUT_DIR) && start=$$(date +%s) && STAGE_DIR=$(LAYOUT_DIR) $(2) \
	$(PNR_RUN) $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/stage_times.txt

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call layout_stage,floorplan,)

$(LAYOUT_DIR)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call layout_stage,scan,STAGE_INPUT=$(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call layout_stage,pdn,STAGE_INPUT=$(LAYOUT_DIR)/2_scan.odb)

$(LAYOUT_DIR)/4_place.odb: $(STAMPS)/place.sha256
	$(call layout_stage,place,STAGE_INPUT=$(LAYOUT_DIR)/3_pdn.odb)

$(LAYOUT_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	$(call layout_stage,cts,STAGE_INPUT=$(LAYOUT_DIR)/4_place.odb)

$(LAYOUT_DIR)/6_grt.odb: $(STAMPS)/grt.sha256
	$(call layout_stage,grt,STAGE_INPUT=$(LAYOUT_DIR)/5_cts.odb CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/7_route.odb: $(STAMPS)/route.sha256
	$(call layout_stage,route,STAGE_INPUT=$(LAYOUT_DIR)/6_grt.odb CLOCK_TREE_BUILT=1)

$(LAYOUT_DIR)/8_eco.odb: $(STAMPS)/eco.sha256
	$(call layout_stage,eco,STAGE_INPUT=$(LAYOUT_DIR)/7_route.odb CLOCK_TREE_BUILT=1)

$(FINAL_DIR)/$(TOP).def: $(STAMPS)/final.sha256
	$(call layout_stage,final,STAGE_INPUT=$(LAYOUT_DIR)/8_eco.odb CLOCK_TREE_BUILT=1)

# GDS
# The kit's cell and SRAM layouts are merged into the routed DEF by KLayout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(patsubst %,$(SRAM_DIR)/lef/%.lef,$(SRAM_MASTERS))
GDS_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(patsubst %,$(SRAM_DIR)/gds/%.gds,$(SRAM_MASTERS))

$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/gds.sha256
	klayout -zz -r scripts/def2gds.py -rd input=$(FINAL_DIR)/$(TOP).def -rd output=$@ \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		> $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# Layout picture for the README, written to doc/layout.png
layout-image: $(FINAL_DIR)/$(TOP).def
	IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl \
		> $(BUILD)/layout_image.log 2>&1 || { tail -20 $(BUILD)/layout_image.log; exit 1; }

# Floorplan check
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/4_place.def

# The check must reject the bad case for exactly the faults planted in it.
bad_case := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py $(bad_case)/placed.def > $(BUILD)/floorplan_bad.log; then \
		cat $(BUILD)/floorplan_bad.log; echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(BUILD)/floorplan_bad.log | sort -u | diff - $(bad_case)/expected.txt \
		|| { cat $(BUILD)/floorplan_bad.log; echo "check_floorplan.py missed or added a fault"; exit 1; }
	@echo "check_floorplan.py rejects the bad floorplan for its twelve faults"

# Constraints and taps against the limits, on the placed design
early: $(LAYOUT_DIR)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(LAYOUT_DIR)/4_place.def --out $(BUILD)/signoff_early -j $(THREADS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR) $(STAMPS) $(BUILD)/signoff_early $(BUILD)/floorplan_bad.log

# Verification and further stages
include $(sort $(wildcard mk/*.mk))
