# Tool commands for the flow; the Makefile includes this file

SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

PNR := laypnr
PNR_RUN = $(PNR) -no_splash -threads 4 -exit

TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1) / $(shell $(PNR) -version | tail -1)
