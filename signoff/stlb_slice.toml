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

# Slice port budgets: the top's share of each port path, hold then setup, by
# port group. The first entry of each mode is the loosest of its groups and
# gives the driver and load.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.010, 0.260]
output_ns = [-0.010, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lookups from the request crossbar
[[timing.port]]
name = ["lookup_valid*", "lookup_data*"]
modes = ["func"]
input_ns = [0.000, 0.395]

# Lookup ready to the request crossbar
[[timing.port]]
name = ["lookup_ready*"]
modes = ["func"]
output_ns = [-0.010, 0.550]

# Responses to the response queues
[[timing.port]]
name = ["response_valid*", "response_data*"]
modes = ["func"]
output_ns = [-0.030, 0.655]

# Walk requests to the sequencer
[[timing.port]]
name = ["walk_valid", "walk_data*"]
modes = ["func"]
output_ns = [-0.040, 0.615]

# Walk ready from the sequencer
[[timing.port]]
name = ["walk_ready"]
modes = ["func"]
input_ns = [0.010, 0.600]

# Maintenance commands
[[timing.port]]
name = ["maint_valid", "maint_data*"]
modes = ["func"]
input_ns = [-0.005, 0.450]

# Report ready from the sequencer
[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [-0.005, 0.520]

# Injection masks from the register file
[[timing.port]]
name = ["inject_mask*"]
modes = ["func"]
input_ns = [-0.005, 0.500]

# Reports to the sequencer
[[timing.port]]
name = ["report_valid", "report_data*"]
modes = ["func"]
output_ns = [-0.040, 0.615]

# Events and init_done
[[timing.port]]
name = ["event_corrected*", "event_uncorrectable*", "init_done"]
modes = ["func"]
output_ns = [-0.030, 0.550]

# Reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.005, 0.260]

# Test
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.000, 0.630]
output_ns = [-0.055, 0.605]

# Test modes: 4.0 ns of setup for every group, with the same hold budgets
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.010, 4.0]
output_ns = [-0.010, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["lookup_valid*", "lookup_data*"]
modes = ["shift", "capture"]
input_ns = [0.000, 4.0]

[[timing.port]]
name = ["lookup_ready*"]
modes = ["shift", "capture"]
output_ns = [-0.010, 4.0]

[[timing.port]]
name = ["response_valid*", "response_data*"]
modes = ["shift", "capture"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = ["walk_valid", "walk_data*"]
modes = ["shift", "capture"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = ["walk_ready"]
modes = ["shift", "capture"]
input_ns = [0.010, 4.0]

[[timing.port]]
name = ["maint_valid", "maint_data*"]
modes = ["shift", "capture"]
input_ns = [-0.005, 4.0]

[[timing.port]]
name = ["report_ready"]
modes = ["shift", "capture"]
input_ns = [-0.005, 4.0]

[[timing.port]]
name = ["inject_mask*"]
modes = ["shift", "capture"]
input_ns = [-0.005, 4.0]

[[timing.port]]
name = ["report_valid", "report_data*"]
modes = ["shift", "capture"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = ["event_corrected*", "event_uncorrectable*", "init_done"]
modes = ["shift", "capture"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.000, 4.0]
output_ns = [-0.055, 4.0]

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
