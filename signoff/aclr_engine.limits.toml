kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.215]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["trigger"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[goal]]
figure = "bench_filtered_samples_per_kcycle"
min = 499.0
