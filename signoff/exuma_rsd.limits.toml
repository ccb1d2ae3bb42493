# Exuma-RSD top level

kind = "block"
kit = "asap7"
cells = 22000

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["launch_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Static IR drop, top share of the 3% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

# Sustained workload throughput
[[goal]]
figure = "bench_launch_rays_per_cycle"
min = 3.0

# Outline at RTL freeze: partitions at 45% utilization at floorplan, channels at most 12 um,
# 1.25:1. The lookup at 45% is 76.79 x 332.64 um, so the die is 433.73 x 346.95 um.
[[goal]]
figure = "die_area_um2"
max = 150500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255
