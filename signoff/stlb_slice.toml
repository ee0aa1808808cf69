# Sign-off configuration of the hardened slice
include = "signoff/stlb_slice.limits.toml"
design = "designs/stlb_slice.json"
patience = 4

[files]
synth = "build/stlb_slice/1_synth.v"
def = "build/stlb_slice/6_finish.def"
gds = "build/stlb_slice/6_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stlb_slice_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_32x46"

# Slice port budgets: the top's share of each boundary path, first values
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# Each sub-bank's response carries its own index in the bank field, a constant
# of that sub-bank. The top's crossbar drops the field and sets the bank from
# the queue that takes the answer.
[[allow]]
what = "constant_output"
names = ["response_data[45]", "response_data[46]", "response_data[47]", "response_data[96]", "response_data[97]", "response_data[98]"]
reason = "bank field of each sub-bank's response: the sub-bank's fixed index (0 and 1)"
