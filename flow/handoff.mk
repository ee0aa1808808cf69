# Hand-off of both levels for chip integration
# Everything here is built from the routed databases, which the layout targets
# bring up to date first; no stage reruns when they are current.

HANDOFF_DIR := build/handoff
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# Constraints of each mode, written from the routed level, one session a mode
handoff_sdc = $(foreach mode,$(SIGNOFF_MODES),build/$($(1)_DESIGN)/sdc/$($(1)_DESIGN)_$(mode).sdc)

define level_sdc
build/$($(1)_DESIGN)/sdc.stamp: FORCE
	@$$(STAMP) $$@ build/$($(1)_DESIGN)/$(LAST_STAGE).odb build/$($(1)_DESIGN)/$(LAST_STAGE).spef flow/common/setup.tcl \
	  flow/common/stage_timing.tcl flow/common/mode_sdc.tcl flow/common/mode_load.tcl $($(1)_SDC) $($(1)_SDC_MODES) \
	  $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS_SLOW) $($(1)_MACRO_LIBS_FAST) --set 'PNR=$$(PNR_RUN)'

build/$($(1)_DESIGN)/sdc/$($(1)_DESIGN)_%.sdc: build/$($(1)_DESIGN)/sdc.stamp
	@mkdir -p $$(@D) build/$($(1)_DESIGN)/logs
	@echo "$(1) hand-off: $$* constraints"
	@$$(call level_env,$(1)) STAGE=$(LAST_STAGE) MODE=$$* $$(PNR_RUN) flow/common/mode_sdc.tcl \
	  > build/$($(1)_DESIGN)/logs/sdc_$$*.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/logs/sdc_$$*.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_sdc,$(level))))

# Hand-off folder
# The pins of both LEFs must be those of the references in flow/pins, written
# from release 1.4's LEFs, so that the chip's integration does not change.
# The slice's views are shipped as the top was built from them, so their
# hashes must match the ones in the top's stamps. SPEF files are hard links:
# the kit has one set of extraction rules, so every corner and every slice
# instance gets the same extraction.
SLICE_DIR := $(HANDOFF_DIR)/stlb_slice
TOP_DIR := $(HANDOFF_DIR)/stlb_top

.PHONY: handoff
handoff: slice slice-views top $(call view_files,top) $(call handoff_sdc,slice) $(call handoff_sdc,top)
	@echo "hand-off: $(HANDOFF_DIR)"
	@grep -q "$$(sha256sum < build/stlb_slice/views/stlb_slice.lef | cut -c1-64) build/stlb_slice/views/stlb_slice.lef" \
	  build/stlb_top/$(LAST_STAGE).stamp || { echo "handoff: the slice's LEF is not the one the top was built from"; exit 1; }
	@grep -q "$$(sha256sum < build/stlb_slice/views/stlb_slice_slow.lib | cut -c1-64) build/stlb_slice/views/stlb_slice_slow.lib" \
	  build/stlb_top/1_synth.stamp || { echo "handoff: the slice's slow view is not the one the top was built from"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(SLICE_DIR)/spef $(TOP_DIR)/spef

	@ln -f build/stlb_slice/$(LAST_STAGE).gds $(SLICE_DIR)/stlb_slice.gds
	@ln -f $(SLICE_VIEW_FILES) $(call handoff_sdc,slice) $(SLICE_DIR)/
	@ln -f build/stlb_slice/$(NETLIST_STAGE).v $(SLICE_DIR)/stlb_slice.v
	@for corner in $(VIEW_CORNERS); do \
	  ln -f build/stlb_slice/$(LAST_STAGE).spef $(SLICE_DIR)/spef/stlb_slice_$$corner.spef; \
	done

	@ln -f build/stlb_top/$(LAST_STAGE).gds $(TOP_DIR)/stlb_top.gds
	@ln -f $(call view_files,top) $(call handoff_sdc,top) $(TOP_DIR)/
	@ln -f build/stlb_top/$(NETLIST_STAGE).v $(TOP_DIR)/stlb_top.v
	@cat build/stlb_slice/$(NETLIST_STAGE).v build/stlb_top/$(NETLIST_STAGE).v > $(TOP_DIR)/stlb_top_with_slice.v
	@for corner in $(VIEW_CORNERS); do \
	  ln -f build/stlb_top/$(LAST_STAGE).spef $(TOP_DIR)/spef/stlb_top_$$corner.spef; \
	  for instance in $(SLICE_INSTANCES); do \
	    ln -f build/stlb_slice/$(LAST_STAGE).spef $(TOP_DIR)/spef/$${instance}_$$corner.spef; \
	  done; \
	done

	$(PYTHON_EXE) flow/check_gds_cells.py $(TOP_DIR)/stlb_top.gds --def build/stlb_top/$(LAST_STAGE).def \
	  build/stlb_slice/$(LAST_STAGE).def --lef-only $(EMPTY_GDS_CELLS) > $(HANDOFF_DIR)/gds_cells.rpt \
	  || { cat $(HANDOFF_DIR)/gds_cells.rpt; exit 1; }
	$(PYTHON_EXE) flow/check_gds_cells.py $(SLICE_DIR)/stlb_slice.gds --def build/stlb_slice/$(LAST_STAGE).def \
	  --lef-only $(EMPTY_GDS_CELLS) >> $(HANDOFF_DIR)/gds_cells.rpt || { cat $(HANDOFF_DIR)/gds_cells.rpt; exit 1; }
	$(PYTHON) flow/check_views.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/views.rpt || { cat $(HANDOFF_DIR)/views.rpt; exit 1; }
	$(PYTHON) flow/check_pins.py $(SLICE_DIR)/stlb_slice.lef --reference flow/pins/stlb_slice.pins > $(HANDOFF_DIR)/pins.rpt \
	  && $(PYTHON) flow/check_pins.py $(TOP_DIR)/stlb_top.lef --reference flow/pins/stlb_top.pins >> $(HANDOFF_DIR)/pins.rpt \
	  || { cat $(HANDOFF_DIR)/pins.rpt; exit 1; }
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | while read -r file; do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $${file#./}; \
	done > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# Pin assignment of both levels, written into the documents from the routed DEFs
PIN_DOCS := doc/pins_stlb_top.rst doc/pins_stlb_slice.rst
.PHONY: pin-assignment
pin-assignment:
	$(PYTHON) flow/pin_assignment.py top build/stlb_top/$(LAST_STAGE).def > doc/pins_stlb_top.rst
	$(PYTHON) flow/pin_assignment.py slice build/stlb_slice/$(LAST_STAGE).def > doc/pins_stlb_slice.rst
