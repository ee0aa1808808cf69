# stlb_top: sources, constraints, macros and the slice's hand-off views

top_DESIGN := stlb_top

# The slice is a hardened block at the top: its RTL only declares the ports
top_RTL ?= rtl/stlb_pkg.sv $(filter-out rtl/stlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
top_BLACKBOXES := stlb_slice

top_TOP_ROUTING_LAYER := M7

top_SDC := constraints/stlb_top_func.sdc
top_SDC_MODES := constraints/stlb_top.sdc constraints/stlb_top_shift.sdc constraints/stlb_top_capture.sdc

SLICE_VIEWS ?= build/stlb_slice/views
top_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(SLICE_VIEWS)/stlb_slice.lef
top_MACRO_LIBS_SLOW := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(SLICE_VIEWS)/stlb_slice_slow.lib
top_MACRO_LIBS_FAST := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(SLICE_VIEWS)/stlb_slice_fast.lib
top_MACRO_LIBS_TYPICAL := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(SLICE_VIEWS)/stlb_slice_typical.lib

# Global-route congestion map of the band, drawn by the open tool in a
# window session, which alone fills its heat maps
build/stlb_top/3_place_congestion.png: build/stlb_top/3_place.odb flow/top/congestion_image.tcl
	$(call level_env,top) STAGE=3_place QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -gui -no_splash flow/top/congestion_image.tcl \
	  > build/stlb_top/logs/congestion_image.log 2>&1 || { tail -20 build/stlb_top/logs/congestion_image.log; exit 1; }

.PHONY: top-congestion
top-congestion: build/stlb_top/3_place_congestion.png

# The slice's own layout goes into the top's GDS
SLICE_GDS ?= build/stlb_slice/6_finish.gds
top_GDS := $(SLICE_GDS)

# The routed repair holds the slices' input budgets, read from the slice's
# sign-off configuration as the flat timing check reads it
top_4_cts_INPUTS := flow/top/block_insertion.tcl
top_5_eco_INPUTS := flow/top/block_insertion.tcl signoff/stlb_slice.toml signoff/stlb_slice.limits.toml flow/flat/flat_timing.py
