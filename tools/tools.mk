# Tool commands of the flow

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr
PNR_FLAGS = -exit -no_splash -threads $(THREADS)

SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) $(PNR_FLAGS) -log

# Simulation and sign-off
SIM := poppy
SIGNOFF := signoff
KIT_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
	$(addsuffix .v,$(SRAM_MASTERS)) RM_IHPSG13_1P_core_behavioral_bm_bist.v)
KIT_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,\
	sg13g2_stdcell.v sg13g2_udp.v)
# Four-state simulation of a bench top ($(1)) over the given sources ($(2))
FOURSTATE_RUN = $(SIM) sim +define+FUNCTIONAL $(2) $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) --top $(1)

# Scan shift simulation of a layout netlist ($(1)), with the chain view from folder $(2)
# and the level's shift bench SCAN_BENCH
SCAN_BENCH ?= tb/scan_shift_tb.sv
SCAN_SIM_RUN = $(SIM) sim +define+FUNCTIONAL -nospecify +incdir+$(2) $(1) $(SCAN_BENCH) \
	$(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) --top scan_shift_tb --timescale 1ns/10ps --threads $(THREADS)

# Equivalence check. EQUIV_REFERENCE writes the RTL ($(1)) as the reference ($(2)) without
# the ports $(3), and EQUIV_RUN runs job $(2) in folder $(1). eqcheck refuses a path through
# a symbolic link, and build is one, so it runs in the real folder.
EQCHECK := eqcheck
EQUIV_REFERENCE = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	--findings $(2).findings -o $(2) $(1)
EQUIV_JOB = python3 tools/equiv_job.py
EQUIV_RUN = cd $(realpath $(1)) && $(EQCHECK) --config $(2)

# Gate-level simulation of a layout netlist and its bench sources ($(1)) under bench top
# $(2), writing the toggle counts and duties of every net below instance $(4) to SAIF $(3)
ACTIVITY_SIM_RUN = $(SIM) sim +define+FUNCTIONAL -nospecify $(1) $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) \
	--top $(2) --timescale 1ns/1ps --threads $(THREADS) --activity $(3) --activity-scope $(4)
