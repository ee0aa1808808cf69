# Tool commands for the flow; the Makefile includes this file

SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

PNR := laypnr
pnr_run = $(PNR) -no_splash -threads $(1) -exit
PNR_RUN = $(call pnr_run,$(THREADS))
# The routed ECO changes few cells, so it may spend more area on each ps of
# setup than the router's default price allows (RSZ-9933 in its log).
pnr_stage_env = $(if $(filter 5_eco,$(1)),PNR_AREA_PER_PERIOD=20)

TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1) / $(shell $(PNR) -version | tail -1)

# Simulator command lines of the project's checks. The check scripts fill in
# {top}, {files} (a file list) and {plusargs}.
SIM := poppy
SIM_THREADS ?= 2
SIM_RTL = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top {top} -f {files} {plusargs}
# Netlists run from X on the kit's cell models, without their specify blocks
SIM_NETLIST = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top {top} -f {files} {plusargs}

# Options of the tree builder beyond OpenROAD's: a skew bound, or the builder
# spends skew on timing.
CTS_ARGS := -max_skew 40
