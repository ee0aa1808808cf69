# Naas-STLB implementation flow: make slice, make top, or make LEVEL-STAGE

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IMAGE_TOOL ?= openroad
STAMP := $(PYTHON) flow/stamp.py

include tools/tools.mk
include flow/checks.mk
include flow/slice/slice.mk
include $(wildcard flow/top/top.mk)
include model/model.mk
include flow/flat/flat.mk

LEVELS := slice $(if $(top_DESIGN),top)
STAGES := 2_floorplan 3_place 4_cts 5_route 5_eco 6_finish
PLACED_STAGE := 3_place
LAST_STAGE := 6_finish
# Last netlist that changes logic; the finish adds only fillers
NETLIST_STAGE := 5_eco

# Threads of each run: 4, and 8 for routing and the routed ECO. Detailed
# routing takes about half of a level's time and scales with them.
THREADS ?= 4
ROUTE_THREADS ?= 8
stage_threads = $(if $(filter 5_route 5_eco,$(1)),$(ROUTE_THREADS),$(THREADS))

.PHONY: all $(LEVELS) FORCE
all: $(LEVELS)

# Cell views for the GDS merge. The SRAM models ship no layout, so they stay
# as their LEF views.
PYTHON_EXE ?= python3
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_GDS_CELLS := 'fakeram*'

# Stage script: the level's own if it has one, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

# Files a layout stage reads besides the previous database
stage_inputs = $(call stage_script,$(1),$(2)) \
  $(wildcard flow/common/$(2)*.tcl flow/$(1)/$(2)*.tcl flow/common/$(2)*.py flow/$(1)/$(2)*.py) \
  flow/common/setup.tcl $($(1)_SDC) $($(1)_SDC_MODES) $($(1)_MACRO_LEFS) $($(1)_$(2)_INPUTS) \
  $(if $(filter 4_cts 5_route 5_eco 6_finish,$(2)),flow/common/stage_timing.tcl flow/common/3_place_cells.tcl)

# Environment of every run of a level
level_env = LEVEL=$(1) DESIGN=$($(1)_DESIGN) BUILD_DIR=build/$($(1)_DESIGN) \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$($(1)_SDC) THREADS=$(THREADS) TOP_ROUTING_LAYER=$($(1)_TOP_ROUTING_LAYER) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
  MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)" \
  CTS_ARGS="$(CTS_ARGS)"

# Previous stage's output
previous_2_floorplan := 1_synth.v
previous_3_place := 2_floorplan.odb
previous_4_cts := 3_place.odb
previous_5_route := 4_cts.odb
previous_5_eco := 5_route.odb
previous_6_finish := 5_eco.odb

define layout_stage
build/$($(1)_DESIGN)/$(2).stamp: build/$($(1)_DESIGN)/$(previous_$(2)) $($(1)_MACRO_LEFS) FORCE
	@$$(STAMP) $$@ build/$($(1)_DESIGN)/$(previous_$(2)) $$(call stage_inputs,$(1),$(2)) \
	  --set 'PNR=$$(call pnr_stage_env,$(2)) $$(call pnr_run,$$(call stage_threads,$(2)))' \
	  $(if $(filter 4_cts,$(2)),--set 'CTS=$$(CTS_ARGS)')

build/$($(1)_DESIGN)/$(2).odb: build/$($(1)_DESIGN)/$(2).stamp
	@mkdir -p build/$($(1)_DESIGN)/logs build/$($(1)_DESIGN)/reports
	@echo "$(1) $(2): $$(call stage_script,$(1),$(2))"
	@$$(call level_env,$(1)) THREADS=$$(call stage_threads,$(2)) STAGE=$(2) $$(call pnr_stage_env,$(2)) \
	  $$(call pnr_run,$$(call stage_threads,$(2))) $$(call stage_script,$(1),$(2)) \
	  > build/$($(1)_DESIGN)/logs/$(2).log 2>&1 || { tail -40 build/$($(1)_DESIGN)/logs/$(2).log; exit 1; }

.PHONY: $(1)-$(word 2,$(subst _, ,$(2)))
$(1)-$(word 2,$(subst _, ,$(2))): build/$($(1)_DESIGN)/$(2).odb
endef


# Timing of a stage in each sign-off mode, one session a mode
SIGNOFF_MODES := func shift capture
define stage_modes
build/$($(1)_DESIGN)/reports/$(2)_modes.rpt: build/$($(1)_DESIGN)/$(2).odb flow/common/mode_timing.tcl flow/common/mode_load.tcl $($(1)_SDC) $($(1)_SDC_MODES)
	@echo "$(1) $(2): timing in modes $(SIGNOFF_MODES)"
	@rm -f $$@.new
	@for mode in $(SIGNOFF_MODES); do \
	  $$(call level_env,$(1)) STAGE=$(2) MODE=$$$$mode $$(PNR_RUN) flow/common/mode_timing.tcl \
	    > build/$($(1)_DESIGN)/logs/$(2)_$$$$mode.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/$(2)_$$$$mode.log; exit 1; }; \
	  sed -n '2,/^hold_tns_ps/p' build/$($(1)_DESIGN)/reports/$(2)_$$$${mode}_timing.rpt | sed "s/^/$$$${mode}_/" >> $$@.new; \
	done
	@mv $$@.new $$@

.PHONY: $(1)-$(word 2,$(subst _, ,$(2)))-modes
$(1)-$(word 2,$(subst _, ,$(2)))-modes: build/$($(1)_DESIGN)/reports/$(2)_modes.rpt
endef

define stage_image
build/$($(1)_DESIGN)/$(2).png: build/$($(1)_DESIGN)/$(2).odb flow/common/image.tcl
	@$$(call level_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen $$(IMAGE_TOOL) -no_splash -exit flow/common/image.tcl \
	  > build/$($(1)_DESIGN)/logs/image_$(2).log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/image_$(2).log; exit 1; }
endef

define level_rules
build/$($(1)_DESIGN)/1_synth.stamp: $($(1)_MACRO_LIBS_SLOW) FORCE
	@$$(STAMP) $$@ tools/synth.tcl $($(1)_RTL) $($(1)_SDC) $($(1)_SDC_MODES) $($(1)_MACRO_LIBS_SLOW) \
	  $($(1)_1_synth_INPUTS) --set 'RTL=$($(1)_RTL)' --set 'BLACKBOXES=$($(1)_BLACKBOXES)' --set 'SYNTH=$$(SYNTH_RUN)'

build/$($(1)_DESIGN)/1_synth.v: build/$($(1)_DESIGN)/1_synth.stamp
	@mkdir -p build/$($(1)_DESIGN)/logs build/$($(1)_DESIGN)/reports
	@echo "$(1) 1_synth: tools/synth.tcl"
	@$$(call level_env,$(1)) RTL_FILES="$($(1)_RTL)" BLACKBOXES="$($(1)_BLACKBOXES)" $$(SYNTH_RUN) \
	  > build/$($(1)_DESIGN)/logs/1_synth.log 2>&1 || { tail -40 build/$($(1)_DESIGN)/logs/1_synth.log; exit 1; }

.PHONY: $(1)-synth $(1)-image clean-$(1)
$(1)-synth: build/$($(1)_DESIGN)/1_synth.v

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(1),$(stage))))

$(1): $(1)-gds build/$($(1)_DESIGN)/reports/$(LAST_STAGE)_modes.rpt

# Final layout: the routed DEF with the cells' and blocks' own layouts
build/$($(1)_DESIGN)/$(LAST_STAGE).gds: build/$($(1)_DESIGN)/$(LAST_STAGE).odb flow/common/merge_gds.py $($(1)_GDS)
	@echo "$(1) gds: flow/common/merge_gds.py"
	@$$(PYTHON_EXE) flow/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def build/$($(1)_DESIGN)/$(LAST_STAGE).def --out $$@ \
	  --lef $(CELL_LEFS) $($(1)_MACRO_LEFS) --gds $(CELL_GDS) $($(1)_GDS) --empty $(EMPTY_GDS_CELLS) \
	  > build/$($(1)_DESIGN)/logs/gds.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/gds.log; exit 1; }

.PHONY: $(1)-gds
$(1)-gds: build/$($(1)_DESIGN)/$(LAST_STAGE).gds

$(foreach stage,4_cts 5_route 5_eco 6_finish,$(eval $(call stage_modes,$(1),$(stage))))

# Pictures of the placed and the last stage, drawn from their DEF by the open tool
$(foreach stage,$(PLACED_STAGE) $(LAST_STAGE),$(eval $(call stage_image,$(1),$(stage))))

$(1)-image: build/$($(1)_DESIGN)/$(LAST_STAGE).png

clean-$(1):
	rm -rf build/$($(1)_DESIGN)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of a routed level for the level above and for the chip: abstract LEF
# and a Liberty view per corner, one session each. A level's own abstract
# script wins over the shared one. The slice's views feed the top, so they
# follow the slice's layout. The top's views are for the hand-off only and are
# written from its database as it stands, which they hash.
VIEW_CORNERS := slow fast typical
view_files = build/$($(1)_DESIGN)/views/$($(1)_DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),build/$($(1)_DESIGN)/views/$($(1)_DESIGN)_$(corner).lib)
SLICE_VIEW_FILES := $(call view_files,slice)

define level_views
build/$($(1)_DESIGN)/views.stamp: $(2) FORCE
	@$$(STAMP) $$@ build/$($(1)_DESIGN)/$(LAST_STAGE).odb build/$($(1)_DESIGN)/$(LAST_STAGE).spef flow/common/setup.tcl \
	  flow/common/stage_timing.tcl $$(call stage_script,$(1),abstract) flow/common/timing_view.tcl $($(1)_SDC) $($(1)_SDC_MODES) \
	  $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS_SLOW) $($(1)_MACRO_LIBS_FAST) $($(1)_MACRO_LIBS_TYPICAL) --set 'PNR=$$(PNR_RUN)'

build/$($(1)_DESIGN)/views/$($(1)_DESIGN).lef: build/$($(1)_DESIGN)/views.stamp
	@mkdir -p $$(@D)
	@echo "$(1) views: abstract"
	@$$(call level_env,$(1)) STAGE=$(LAST_STAGE) $$(PNR_RUN) $$(call stage_script,$(1),abstract) \
	  > build/$($(1)_DESIGN)/logs/abstract.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/abstract.log; exit 1; }

build/$($(1)_DESIGN)/views/$($(1)_DESIGN)_%.lib: build/$($(1)_DESIGN)/views.stamp
	@mkdir -p $$(@D)
	@echo "$(1) views: $$* timing"
	@$$(call level_env,$(1)) STAGE=$(LAST_STAGE) VIEW_CORNER=$$* $$(PNR_RUN) flow/common/timing_view.tcl \
	  > build/$($(1)_DESIGN)/logs/view_$$*.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/view_$$*.log; exit 1; }

.PHONY: $(1)-views
$(1)-views: $$(call view_files,$(1))
endef

$(eval $(call level_views,slice,build/stlb_slice/$(LAST_STAGE).odb))
$(if $(top_DESIGN),$(eval $(call level_views,top,)))

include flow/handoff.mk

FORCE:

# Continuous integration: function, the flow as far as it goes, and the checks on its results
SIGNOFF ?= signoff
# The top's sign-off on all cores ran out of the machine's 47 GB at 104,812
# cells (its own process 13.5 GB beside a mutant's synthesis of 10.5 GB), so
# it runs on four.
SIGNOFF_TOP = $(SIGNOFF) run signoff/stlb_top.toml -j 4
CI_LEVELS := slice top
.PHONY: ci ci-function ci-flow ci-checks ci-model-tests \
  $(foreach level,$(CI_LEVELS),ci-early-$(level) ci-floorplan-$(level) ci-layout-$(level) ci-equivalence-$(level))

ci: ci-model-tests ci-model ci-function ci-flow ci-checks

# The protocol models, and the message model's broken copy that must fail
.PHONY: ci-model
ci-model:
	$(MAKE) model model-broken MODEL_THREADS=4

ci-model-tests:
	$(PYTHON) -m unittest discover -s tests

ci-function:
	$(SIGNOFF) run signoff/stlb_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_function
	$(SIGNOFF_TOP) --only lock,design,bench,coverage,mutants --out build/ci/top_function

ci-flow: slice slice-views top

ci-checks: $(foreach level,$(CI_LEVELS),ci-early-$(level) ci-floorplan-$(level) ci-layout-$(level) ci-equivalence-$(level) ci-equivalence-mutant-$(level)) \
  ci-own-checks ci-flat ci-handoff

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%: ci-flow
	$(SIGNOFF) run signoff/stlb_$*.toml --early build/stlb_$*/$(PLACED_STAGE).def --out build/ci/$*_early

# The floorplan check must pass on the placed design and fail on a copy with one macro turned
$(addprefix ci-floorplan-,$(CI_LEVELS)): ci-floorplan-%: ci-flow
	$(PYTHON) flow/check_floorplan.py $* build/stlb_$*/$(PLACED_STAGE).def --start build/stlb_$*/2_floorplan.def
	@mkdir -p build/ci
	sed -E '0,/fakeram[0-9_x]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) (N|FN)/s//&_TURNED/' \
	  build/stlb_$*/$(PLACED_STAGE).def | sed -E 's/ (N|FN)_TURNED ;/ S ;/' > build/ci/$*_turned.def
	! $(PYTHON) flow/check_floorplan.py $* build/ci/$*_turned.def --start build/stlb_$*/2_floorplan.def > build/ci/$*_turned.log
	grep -q "^MISS .*orientation S" build/ci/$*_turned.log

# The layout check must pass on the routed design, faults listed as pending
# aside, and fail on a copy of its reports with one supply pin unconnected
$(addprefix ci-layout-,$(CI_LEVELS)): ci-layout-%: ci-flow
	$(PYTHON) flow/check_layout.py $* --stage $(LAST_STAGE) --lef $($*_MACRO_LEFS)
	@rm -rf build/ci/$*_unconnected && mkdir -p build/ci/$*_unconnected/reports build/ci/$*_unconnected/logs
	sed -E 's/^unconnected_supply_pins .*/unconnected_supply_pins 1/' build/stlb_$*/reports/$(LAST_STAGE)_summary.rpt \
	  > build/ci/$*_unconnected/reports/$(LAST_STAGE)_summary.rpt
	cp build/stlb_$*/reports/$(LAST_STAGE)_check_setup.rpt build/ci/$*_unconnected/reports/
	cp build/stlb_$*/logs/$(LAST_STAGE).log build/ci/$*_unconnected/logs/
	ln -s $(abspath build/stlb_$*/$(LAST_STAGE).def) build/ci/$*_unconnected/$(LAST_STAGE).def
	! $(PYTHON) flow/check_layout.py $* --stage $(LAST_STAGE) --build build/ci/$*_unconnected --lef $($*_MACRO_LEFS) \
	  > build/ci/$*_unconnected.log
	grep -q "^MISS flow:stlb_$*:grid " build/ci/$*_unconnected.log

$(addprefix ci-equivalence-,$(CI_LEVELS)): ci-equivalence-%: ci-flow
	$(PYTHON) tools/equivalence.py $* build/stlb_$*/$(NETLIST_STAGE).v

# The equivalence check must fail on a copy of the netlist with one gate changed
.PHONY: $(addprefix ci-equivalence-mutant-,$(CI_LEVELS))
$(addprefix ci-equivalence-mutant-,$(CI_LEVELS)): ci-equivalence-mutant-%: ci-equivalence-%
	@mkdir -p build/ci
	! $(PYTHON) tools/equivalence.py $* build/stlb_$*/$(NETLIST_STAGE).v --mutate layout > build/ci/$*_equivalence_mutant.log
	grep -q "^EQUIVALENCE FAIL: .* layout not equivalent" build/ci/$*_equivalence_mutant.log

# The hand-off views must agree with each other and with the RTL ports. The
# view check must fail on a copy of the top's LEF with the clock pin renamed,
# and the GDS check on a copy of the slice's DEF with one master that has no
# layout.
.PHONY: ci-handoff
ci-handoff: ci-flow
	$(MAKE) handoff
	@mkdir -p build/ci/handoff_broken
	sed -E 's/^(  PIN|  END) clk$$/\1 clk_renamed/' build/handoff/stlb_top/stlb_top.lef > build/ci/handoff_broken/stlb_top.lef
	! $(PYTHON) flow/check_views.py build/handoff --replace stlb_top/stlb_top.lef=build/ci/handoff_broken/stlb_top.lef \
	  > build/ci/handoff_broken/views.log
	grep -q "^MISS stlb_top LEF: pin clk_renamed is no RTL port" build/ci/handoff_broken/views.log
	sed -E '0,/ TAPCELL_ASAP7_75t_R \+/s// TAPCELL_ASAP7_75t_R_UNLAID +/' build/stlb_slice/$(LAST_STAGE).def \
	  > build/ci/handoff_broken/stlb_slice.def
	! $(PYTHON_EXE) flow/check_gds_cells.py build/handoff/stlb_slice/stlb_slice.gds \
	  --def build/ci/handoff_broken/stlb_slice.def --lef-only $(EMPTY_GDS_CELLS) > build/ci/handoff_broken/gds_cells.log
	grep -q "^MISS stlb_slice: TAPCELL_ASAP7_75t_R_UNLAID (1 instances) has no cell" build/ci/handoff_broken/gds_cells.log
	sed -E '/^  PIN clk$$/,/^  END clk$$/s/RECT +([0-9.]+) /RECT 0.5 /' build/handoff/stlb_top/stlb_top.lef \
	  > build/ci/handoff_broken/stlb_top_moved.lef
	! $(PYTHON) flow/check_pins.py build/ci/handoff_broken/stlb_top_moved.lef --reference flow/pins/stlb_top.pins \
	  > build/ci/handoff_broken/pins.log
	grep -q "^MISS new or moved: clk INPUT" build/ci/handoff_broken/pins.log

# Proofs that survivors 11 and 27 of the top's mutant draw and survivor 18 of
# the slice's change no output, each also run on a broken copy where it must
# fail. Outside CI: they need SymbiYosys with yices and ABC, and take about
# eight minutes, five of them for the slice.
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) flow/mutants/mutant_proofs.py

# Small copies of the layout pictures for the run records and the README
RUN_IMAGES := runs/images/stlb_slice_placed.png runs/images/stlb_top_placed.png runs/images/stlb_top_congestion.png \
  runs/images/stlb_slice_routed.png runs/images/stlb_top_routed.png
.PHONY: run-images
run-images: $(RUN_IMAGES)

runs/images/stlb_slice_placed.png: build/stlb_slice/$(PLACED_STAGE).png
runs/images/stlb_top_placed.png: build/stlb_top/$(PLACED_STAGE).png
runs/images/stlb_slice_routed.png: build/stlb_slice/$(LAST_STAGE).png
runs/images/stlb_top_routed.png: build/stlb_top/$(LAST_STAGE).png
runs/images/stlb_top_congestion.png: build/stlb_top/3_place_congestion.png
$(RUN_IMAGES):
	@mkdir -p $(@D)
	convert $< -resize 700x700 -strip -colors 64 PNG8:$@

# The project's own checks on the last stage of both levels
.PHONY: ci-own-checks
ci-own-checks: ci-flow
	$(MAKE) checks

# The flat checks read the last stage of both levels with the flow's own
# parasitics, which keep a route with violations left
FLAT_ROUTED = FLAT_SLICE_STAGE=$(LAST_STAGE) FLAT_TOP_STAGE=$(LAST_STAGE) \
  FLAT_SLICE_SPEF=build/stlb_slice/$(LAST_STAGE).spef FLAT_TOP_SPEF=build/stlb_top/$(LAST_STAGE).spef \
  FLAT_SDC_DIR=build/flat/sdc

# Flat clock and timing checks on the last stage of both levels, then each of
# them on its broken input, where it must fail
.PHONY: ci-flat
ci-flat: ci-flow
	$(MAKE) flat flat-bad-inputs $(FLAT_ROUTED)

# Sign-off of every level from a clean build: the layout to GDS, the sign-off
# command whole (the slice first, since the top reads its run), then the
# project's own checks. A failing step does not stop the next ones, and the
# target fails at the end if any of them failed. After a change that moves
# the main figures, RECORD=1 writes them to runs/signoff.csv for the commit.
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) slice slice-views || status=1; \
	$(SIGNOFF) run signoff/stlb_slice.toml $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) top || status=1; \
	$(SIGNOFF_TOP) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k flat flat-bad-inputs $(FLAT_ROUTED) || status=1; \
	$(MAKE) power-table || status=1; \
	exit $$status

# Power of both levels by group, from the sign-off command's power outputs
.PHONY: power-table
power-table:
	$(PYTHON) flow/power_table.py --level stlb_slice build/signoff/stlb_slice --level stlb_top build/signoff/stlb_top \
	  --block stlb_slice build/signoff/stlb_slice \
	  --run "make signoff of commit $$(git rev-parse --short HEAD)" --out build/power_table.rst
	@cat build/power_table.rst
