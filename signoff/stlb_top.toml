# Sign-off configuration of the top level
include = "signoff/stlb_top.limits.toml"
design = "designs/stlb_top.json"
patience = 4

[files]
synth = "build/stlb_top/1_synth.v"
def = "build/stlb_top/6_finish.def"
gds = "build/stlb_top/6_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stlb_top_capture.sdc"]

# Supply bumps: a checkerboard of 16 um pads at a 40 um pitch over the M9
# straps, each fed at three points on its own net's strap under the pad.
[power]
# 40 bumps a rail at a 40 um pitch, 16 um pads; written by flow/top/power_sources.py
sources.VDD = [["M9", 39.960, 20.400], ["M9", 39.960, 27.400], ["M9", 39.960, 34.400], ["M9", 39.960, 100.400], ["M9", 39.960, 107.400], ["M9", 39.960, 114.400], ["M9", 39.960, 180.400], ["M9", 39.960, 187.400], ["M9", 39.960, 194.400], ["M9", 39.960, 260.400], ["M9", 39.960, 267.400], ["M9", 39.960, 274.400], ["M9", 61.560, 60.400], ["M9", 61.560, 67.400], ["M9", 61.560, 74.400], ["M9", 61.560, 140.400], ["M9", 61.560, 147.400], ["M9", 61.560, 154.400], ["M9", 61.560, 220.400], ["M9", 61.560, 227.400], ["M9", 61.560, 234.400], ["M9", 61.560, 300.400], ["M9", 61.560, 307.400], ["M9", 61.560, 314.400], ["M9", 104.760, 20.400], ["M9", 104.760, 27.400], ["M9", 104.760, 34.400], ["M9", 104.760, 100.400], ["M9", 104.760, 107.400], ["M9", 104.760, 114.400], ["M9", 104.760, 180.400], ["M9", 104.760, 187.400], ["M9", 104.760, 194.400], ["M9", 104.760, 260.400], ["M9", 104.760, 267.400], ["M9", 104.760, 274.400], ["M9", 147.960, 60.400], ["M9", 147.960, 67.400], ["M9", 147.960, 74.400], ["M9", 147.960, 140.400], ["M9", 147.960, 147.400], ["M9", 147.960, 154.400], ["M9", 147.960, 220.400], ["M9", 147.960, 227.400], ["M9", 147.960, 234.400], ["M9", 147.960, 300.400], ["M9", 147.960, 307.400], ["M9", 147.960, 314.400], ["M9", 191.160, 20.400], ["M9", 191.160, 27.400], ["M9", 191.160, 34.400], ["M9", 191.160, 100.400], ["M9", 191.160, 107.400], ["M9", 191.160, 114.400], ["M9", 191.160, 180.400], ["M9", 191.160, 187.400], ["M9", 191.160, 194.400], ["M9", 191.160, 260.400], ["M9", 191.160, 267.400], ["M9", 191.160, 274.400], ["M9", 234.360, 60.400], ["M9", 234.360, 67.400], ["M9", 234.360, 74.400], ["M9", 234.360, 140.400], ["M9", 234.360, 147.400], ["M9", 234.360, 154.400], ["M9", 234.360, 220.400], ["M9", 234.360, 227.400], ["M9", 234.360, 234.400], ["M9", 234.360, 300.400], ["M9", 234.360, 307.400], ["M9", 234.360, 314.400], ["M9", 277.560, 20.400], ["M9", 277.560, 27.400], ["M9", 277.560, 34.400], ["M9", 277.560, 100.400], ["M9", 277.560, 107.400], ["M9", 277.560, 114.400], ["M9", 277.560, 180.400], ["M9", 277.560, 187.400], ["M9", 277.560, 194.400], ["M9", 277.560, 260.400], ["M9", 277.560, 267.400], ["M9", 277.560, 274.400], ["M9", 299.160, 60.400], ["M9", 299.160, 67.400], ["M9", 299.160, 74.400], ["M9", 299.160, 140.400], ["M9", 299.160, 147.400], ["M9", 299.160, 154.400], ["M9", 299.160, 220.400], ["M9", 299.160, 227.400], ["M9", 299.160, 234.400], ["M9", 299.160, 300.400], ["M9", 299.160, 307.400], ["M9", 299.160, 314.400], ["M9", 342.360, 20.400], ["M9", 342.360, 27.400], ["M9", 342.360, 34.400], ["M9", 342.360, 100.400], ["M9", 342.360, 107.400], ["M9", 342.360, 114.400], ["M9", 342.360, 180.400], ["M9", 342.360, 187.400], ["M9", 342.360, 194.400], ["M9", 342.360, 260.400], ["M9", 342.360, 267.400], ["M9", 342.360, 274.400], ["M9", 385.560, 60.400], ["M9", 385.560, 67.400], ["M9", 385.560, 74.400], ["M9", 385.560, 140.400], ["M9", 385.560, 147.400], ["M9", 385.560, 154.400], ["M9", 385.560, 220.400], ["M9", 385.560, 227.400], ["M9", 385.560, 234.400], ["M9", 385.560, 300.400], ["M9", 385.560, 307.400], ["M9", 385.560, 314.400]]
sources.VSS = [["M9", 29.160, 60.400], ["M9", 29.160, 67.400], ["M9", 29.160, 74.400], ["M9", 29.160, 140.400], ["M9", 29.160, 147.400], ["M9", 29.160, 154.400], ["M9", 29.160, 220.400], ["M9", 29.160, 227.400], ["M9", 29.160, 234.400], ["M9", 29.160, 300.400], ["M9", 29.160, 307.400], ["M9", 29.160, 314.400], ["M9", 72.360, 20.400], ["M9", 72.360, 27.400], ["M9", 72.360, 34.400], ["M9", 72.360, 100.400], ["M9", 72.360, 107.400], ["M9", 72.360, 114.400], ["M9", 72.360, 180.400], ["M9", 72.360, 187.400], ["M9", 72.360, 194.400], ["M9", 72.360, 260.400], ["M9", 72.360, 267.400], ["M9", 72.360, 274.400], ["M9", 115.560, 60.400], ["M9", 115.560, 67.400], ["M9", 115.560, 74.400], ["M9", 115.560, 140.400], ["M9", 115.560, 147.400], ["M9", 115.560, 154.400], ["M9", 115.560, 220.400], ["M9", 115.560, 227.400], ["M9", 115.560, 234.400], ["M9", 115.560, 300.400], ["M9", 115.560, 307.400], ["M9", 115.560, 314.400], ["M9", 158.760, 20.400], ["M9", 158.760, 27.400], ["M9", 158.760, 34.400], ["M9", 158.760, 100.400], ["M9", 158.760, 107.400], ["M9", 158.760, 114.400], ["M9", 158.760, 180.400], ["M9", 158.760, 187.400], ["M9", 158.760, 194.400], ["M9", 158.760, 260.400], ["M9", 158.760, 267.400], ["M9", 158.760, 274.400], ["M9", 180.360, 60.400], ["M9", 180.360, 67.400], ["M9", 180.360, 74.400], ["M9", 180.360, 140.400], ["M9", 180.360, 147.400], ["M9", 180.360, 154.400], ["M9", 180.360, 220.400], ["M9", 180.360, 227.400], ["M9", 180.360, 234.400], ["M9", 180.360, 300.400], ["M9", 180.360, 307.400], ["M9", 180.360, 314.400], ["M9", 223.560, 20.400], ["M9", 223.560, 27.400], ["M9", 223.560, 34.400], ["M9", 223.560, 100.400], ["M9", 223.560, 107.400], ["M9", 223.560, 114.400], ["M9", 223.560, 180.400], ["M9", 223.560, 187.400], ["M9", 223.560, 194.400], ["M9", 223.560, 260.400], ["M9", 223.560, 267.400], ["M9", 223.560, 274.400], ["M9", 266.760, 60.400], ["M9", 266.760, 67.400], ["M9", 266.760, 74.400], ["M9", 266.760, 140.400], ["M9", 266.760, 147.400], ["M9", 266.760, 154.400], ["M9", 266.760, 220.400], ["M9", 266.760, 227.400], ["M9", 266.760, 234.400], ["M9", 266.760, 300.400], ["M9", 266.760, 307.400], ["M9", 266.760, 314.400], ["M9", 309.960, 20.400], ["M9", 309.960, 27.400], ["M9", 309.960, 34.400], ["M9", 309.960, 100.400], ["M9", 309.960, 107.400], ["M9", 309.960, 114.400], ["M9", 309.960, 180.400], ["M9", 309.960, 187.400], ["M9", 309.960, 194.400], ["M9", 309.960, 260.400], ["M9", 309.960, 267.400], ["M9", 309.960, 274.400], ["M9", 353.160, 60.400], ["M9", 353.160, 67.400], ["M9", 353.160, 74.400], ["M9", 353.160, 140.400], ["M9", 353.160, 147.400], ["M9", 353.160, 154.400], ["M9", 353.160, 220.400], ["M9", 353.160, 227.400], ["M9", 353.160, 234.400], ["M9", 353.160, 300.400], ["M9", 353.160, 307.400], ["M9", 353.160, 314.400], ["M9", 396.360, 20.400], ["M9", 396.360, 27.400], ["M9", 396.360, 34.400], ["M9", 396.360, 100.400], ["M9", 396.360, 107.400], ["M9", 396.360, 114.400], ["M9", 396.360, 180.400], ["M9", 396.360, 187.400], ["M9", 396.360, 194.400], ["M9", 396.360, 260.400], ["M9", 396.360, 267.400], ["M9", 396.360, 274.400]]

# The slice's memories need their entries at this level too
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "stlb_slice"
lef = "build/stlb_slice/views/stlb_slice.lef"
gds = "build/stlb_slice/6_finish.gds"
lib = { slow = "build/stlb_slice/views/stlb_slice_slow.lib", typical = "build/stlb_slice/views/stlb_slice_typical.lib", fast = "build/stlb_slice/views/stlb_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# The register file decodes word addresses and takes every access alike
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite byte-address bits below the 32-bit word and the protection attributes, which the register map does not use"
