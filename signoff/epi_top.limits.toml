kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.87

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.87
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["north_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["south_*"]
modes = ["func"]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_min_psums_per_cycle"
min = 16.0

[[goal]]
figure = "bench_min_results_per_cycle"
min = 16.0

[[goal]]
figure = "lane_efficiency"
value = "bench_min_psums_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 216000.0
