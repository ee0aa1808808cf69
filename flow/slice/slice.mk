# stlb_slice: sources, constraints and macros

slice_DESIGN := stlb_slice

# Top-level modules stay out of the slice's source list
TOP_ONLY_RTL := rtl/stlb_top.sv rtl/stlb_core_port.sv rtl/stlb_request_xbar.sv rtl/stlb_response_xbar.sv \
  rtl/stlb_sequencer.sv rtl/stlb_reverse_index.sv rtl/stlb_registers.sv rtl/stlb_clock_divider.sv
slice_RTL ?= rtl/stlb_pkg.sv $(filter-out rtl/stlb_pkg.sv $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
slice_BLACKBOXES :=

slice_TOP_ROUTING_LAYER := M6

# The floorplan places every pin from the hand-off pin reference
slice_2_floorplan_INPUTS := flow/pins/stlb_slice.pins

slice_SDC := constraints/stlb_slice_func.sdc
slice_SDC_MODES := constraints/stlb_slice.sdc constraints/stlb_slice_shift.sdc constraints/stlb_slice_capture.sdc

SLICE_MACROS := fakeram_256x64 fakeram7_256x34 fakeram_32x46
slice_MACRO_LEFS := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
slice_MACRO_LIBS_SLOW := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
slice_MACRO_LIBS_FAST := $(slice_MACRO_LIBS_SLOW)
slice_MACRO_LIBS_TYPICAL := $(slice_MACRO_LIBS_SLOW)
slice_GDS :=
