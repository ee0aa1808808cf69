# Naas-STLB top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x34 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.900
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["walk_*", "sd_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_lookups_per_cycle"
min = 7.95

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_invalidation_ack_cycles"
max = 12

# Outline fixed at RTL freeze: 419.064 x 334.800 um, from slices at 63%
# starting utilization and a 10.392 um channel.
[[goal]]
figure = "die_area_um2"
max = 140303

# Power recovery after release 1.4 (481.7 mW at TT on the workload, slices
# included at their own runs' figures): at least 10% less, every other
# limit unchanged.
[[goal]]
figure = "power_mw"
max = 433
