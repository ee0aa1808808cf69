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
