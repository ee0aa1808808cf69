# Flat timing of the top with the slice's own netlist and parasitics below every instance

FLAT_DIR ?= build/flat
FLAT_SLICE_DIR ?= build/stlb_slice
FLAT_SLICE_STAGE ?= 3_place
FLAT_TOP_DIR ?= build/stlb_top
FLAT_TOP_STAGE ?= 3_place

FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/stlb_slice.spef
# The top's mode constraints. On the routed top they are the ones written
# from it alone, whose port delays count from the top registers' mean clock
# arrival as at the top's sign-off; read flat, the project's own files would
# take the mean over both levels' registers.
FLAT_SDC_DIR ?= constraints

# The written files name the slow library of the driving cell, which the
# fast sessions do not load, so the name is dropped.
$(FLAT_DIR)/sdc/stlb_top_%.sdc: $(FLAT_TOP_DIR)/sdc/stlb_top_%.sdc
	@mkdir -p $(@D)
	sed -E 's/ -library [^ ]+//g' $< > $@
FLAT_TOP_SPEF ?= $(FLAT_DIR)/stlb_top.spef

# Placed stages have no clock tree and are timed with ideal clocks
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(FLAT_SLICE_STAGE) $(FLAT_TOP_STAGE)),ideal,propagated)

FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# The specification's clock targets, held at both corners
INSERTION_LIMIT_PS ?= 640
SKEW_LIMIT_PS ?= 120

FLAT_MACROS := $(sort $(SLICE_MACROS) fakeram7_256x34)
FLAT_MACRO_LIBS := $(foreach macro,$(FLAT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLAT_TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(FLAT_SLICE_DIR)/views/stlb_slice.lef
FLAT_TOP_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(FLAT_SLICE_DIR)/views/stlb_slice_$(1).lib

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=stlb_top BUILD_DIR=$(FLAT_DIR) THREADS=4 \
  MACRO_LEFS="$(foreach macro,$(FLAT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
  MACRO_LIBS_SLOW="$(FLAT_MACRO_LIBS)" MACRO_LIBS_FAST="$(FLAT_MACRO_LIBS)" MACRO_LIBS_TYPICAL="$(FLAT_MACRO_LIBS)" \
  FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

.PHONY: flat flat-parasitics flat-insertion flat-insertion-detached flat-timing flat-bad-inputs
flat: flat-insertion flat-timing

# Both checks seen failing on a bad input
flat-bad-inputs: flat-insertion-detached flat-timing-tight

# Parasitics of each level: extracted from a routed stage, else estimated
# from the placement
$(FLAT_DIR)/stlb_slice.spef.stamp: FORCE
	@$(STAMP) $@ $(wildcard $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).odb $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE).def) \
	  flow/flat/parasitics.tcl flow/common/setup.tcl $(slice_SDC) \
	  --set 'SOURCE=$(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE)' --set 'PNR=$(PNR_RUN)'

$(FLAT_DIR)/stlb_top.spef.stamp: FORCE
	@$(STAMP) $@ $(wildcard $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).def) \
	  flow/flat/parasitics.tcl flow/common/setup.tcl $(top_SDC) \
	  --set 'SOURCE=$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE)' --set 'PNR=$(PNR_RUN)'

$(FLAT_DIR)/stlb_slice.spef: $(FLAT_DIR)/stlb_slice.spef.stamp
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat: slice parasitics of $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE)"
	@start=$$SECONDS; $(call level_env,slice) BUILD_DIR=$(FLAT_SLICE_DIR) STAGE=$(FLAT_SLICE_STAGE) VIEW_CORNER=slow \
	  FLAT_SPEF=$@ $(PNR_RUN) flow/flat/parasitics.tcl > $(FLAT_DIR)/logs/stlb_slice_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/stlb_slice_spef.log; exit 1; }; echo "flat: slice parasitics $$((SECONDS - start)) s"

$(FLAT_DIR)/stlb_top.spef: $(FLAT_DIR)/stlb_top.spef.stamp
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat: top parasitics of $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE)"
	@start=$$SECONDS; $(call level_env,top) BUILD_DIR=$(FLAT_TOP_DIR) STAGE=$(FLAT_TOP_STAGE) VIEW_CORNER=slow \
	  MACRO_LEFS="$(FLAT_TOP_LEFS)" MACRO_LIBS_SLOW="$(call FLAT_TOP_LIBS,slow)" MACRO_LIBS_FAST="$(call FLAT_TOP_LIBS,fast)" \
	  FLAT_SPEF=$@ $(PNR_RUN) flow/flat/parasitics.tcl > $(FLAT_DIR)/logs/stlb_top_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/stlb_top_spef.log; exit 1; }; echo "flat: top parasitics $$((SECONDS - start)) s"

flat-parasitics: $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF)

FLAT_INPUTS := $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
  flow/flat/flat_load.tcl flow/common/setup.tcl constraints/stlb_top.sdc

# Clock insertion delay and skew of every corner
$(FLAT_DIR)/clock_sinks_%.csv: $(FLAT_INPUTS) flow/flat/clock_insertion.tcl $(FLAT_SDC_DIR)/stlb_top_func.sdc
	@mkdir -p $(FLAT_DIR)/logs
	@start=$$SECONDS; $(flat_env) VIEW_CORNER=$* FLAT_MODE=func FLAT_SDC=$(FLAT_SDC_DIR)/stlb_top_func.sdc FLAT_CLOCKS=propagated \
	  $(PNR_RUN) flow/flat/clock_insertion.tcl > $(FLAT_DIR)/logs/clock_insertion_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/clock_insertion_$*.log; exit 1; }; echo "flat: clock sinks at $* $$((SECONDS - start)) s"

flat-insertion: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_sinks_$(corner).csv)
	$(GATE) clock_insertion -- $(PYTHON) flow/flat/clock_insertion.py --judge $(FLAT_CORNERS) --insertion-limit $(INSERTION_LIMIT_PS) --skew-limit $(SKEW_LIMIT_PS) \
	  --title "$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE) with $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE)" \
	  --report $(FLAT_DIR)/clock_insertion.rpt $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_DIR)/clock_sinks_$(corner).csv)

# The insertion check must fail on a slice netlist with one clock pin left
# unconnected
FLAT_DETACHED_DIR := $(FLAT_DIR)/detached
flat-insertion-detached: $(FLAT_INPUTS) flow/flat/clock_insertion.tcl
	@mkdir -p $(FLAT_DETACHED_DIR)/logs
	sed -E '0,/\.CLK\([^)]*\)/s//.CLK()/' $(FLAT_SLICE_NETLIST) > $(FLAT_DETACHED_DIR)/stlb_slice.v
	$(flat_env) FLAT_DIR=$(FLAT_DETACHED_DIR) FLAT_SLICE_NETLIST=$(FLAT_DETACHED_DIR)/stlb_slice.v VIEW_CORNER=slow \
	  FLAT_MODE=func FLAT_SDC=constraints/stlb_top_func.sdc FLAT_CLOCKS=propagated \
	  $(PNR_RUN) flow/flat/clock_insertion.tcl > $(FLAT_DETACHED_DIR)/logs/clock_insertion_slow.log 2>&1
	! $(PYTHON) flow/flat/clock_insertion.py --judge slow --insertion-limit 100000 --skew-limit 100000 \
	  --report $(FLAT_DETACHED_DIR)/clock_insertion.rpt slow=$(FLAT_DETACHED_DIR)/clock_sinks_slow.csv
	grep -q "^FAIL .*not reached by a clock" $(FLAT_DETACHED_DIR)/clock_insertion.rpt

# Setup at the slow corner and hold at both, in every mode
$(FLAT_DIR)/timing_%.rpt: $(FLAT_INPUTS) flow/flat/flat_timing.tcl $(FLAT_SDC_DIR)/stlb_top_func.sdc \
    $(FLAT_SDC_DIR)/stlb_top_shift.sdc $(FLAT_SDC_DIR)/stlb_top_capture.sdc
	@mkdir -p $(FLAT_DIR)/logs
	@start=$$SECONDS; $(flat_env) FLAT_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/stlb_top_$(word 1,$(subst _, ,$*)).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  $(PNR_RUN) flow/flat/flat_timing.tcl > $(FLAT_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/logs/timing_$*.log; exit 1; }; echo "flat: timing $* $$((SECONDS - start)) s"

# The check reads signoff/pending itself, where each pin over budget that is
# excused stands as its own row with its margin, so it is not run by the gate
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing_$(session).rpt)
	$(PYTHON) flow/flat/flat_timing.py --slice-config signoff/stlb_slice.toml --pending signoff/pending \
	  --title "$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE) with $(FLAT_SLICE_DIR)/$(FLAT_SLICE_STAGE), clocks $(FLAT_CLOCKS)" \
	  --report $(FLAT_DIR)/flat_timing.rpt $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing_$(session).rpt)

# The port judgment must fail once every input group leaves the top only 50 ps
# of setup and every output group asks it for 300 ps of hold
FLAT_TIGHT_DIR := $(FLAT_DIR)/tight
.PHONY: flat-timing-tight
flat-timing-tight: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing_$(session).rpt)
	@mkdir -p $(FLAT_TIGHT_DIR)
	sed -E 's/^input_ns = \[([-0-9.]+), [0-9.]+\]/input_ns = [\1, 0.050]/; s/^output_ns = \[[-0-9.]+, /output_ns = [0.300, /' \
	  signoff/stlb_slice.toml > $(FLAT_TIGHT_DIR)/stlb_slice.toml
	grep -q "input_ns = \[0.000, 0.050\]" $(FLAT_TIGHT_DIR)/stlb_slice.toml
	! $(PYTHON) flow/flat/flat_timing.py --slice-config $(FLAT_TIGHT_DIR)/stlb_slice.toml \
	  --report $(FLAT_TIGHT_DIR)/flat_timing.rpt $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing_$(session).rpt) > /dev/null
	grep -qE "^MISS flat_timing:budget:func:slow:setup:u_slice[0-3]/lookup_(valid|data)\S* -[0-9.]+ ps, input max of lookup_valid\+lookup_data$$" \
	  $(FLAT_TIGHT_DIR)/flat_timing.rpt
	grep -qE "^MISS flat_timing:budget:func:fast:hold:u_slice[0-3]/response_(valid|data)\S* -[0-9.]+ ps, output min of response_valid\+response_data$$" \
	  $(FLAT_TIGHT_DIR)/flat_timing.rpt
