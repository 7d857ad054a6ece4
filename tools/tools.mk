# Tool commands of the flow

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr
PNR_FLAGS = -exit -no_splash -threads $(THREADS)

SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR) $(PNR_FLAGS) -log
