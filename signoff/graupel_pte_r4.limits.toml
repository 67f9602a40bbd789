kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["chi_*", "cho_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_dropped_pulses"
max = 0

[[goal]]
figure = "bench_reported_pulses"
min = 16

[[goal]]
figure = "bench_first_beat_cycles"
max = 584

[[goal]]
figure = "power_mw"
max = 22.7

[[goal]]
figure = "die_area_um2"
min = 1312199.0
max = 1312201.0
