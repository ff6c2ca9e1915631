# Forsythia-MFM limits from the specification

kind = "block"
kit = "asap7"

# Planned size: about 100,000 cells at the smallest lane count (13),
# after the first full-size synthesis corrected the estimate of 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput from the workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max = 6.0

# Outline fixed at RTL freeze: 46% starting utilization at aspect 1.5,
# die 244.08 x 164.16 um
[[goal]]
figure = "die_area_um2"
min = 40060
max = 40070
