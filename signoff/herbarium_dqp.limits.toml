# Herbarium-DQP: the specification's limits for the flat block herbarium_dqp.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; a ceiling of twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with each macro's stated power.
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_32x46 = 0.5

# Clocks. Modes are func, mbist and shift; the first matching entry binds.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Port budgets: external delay, against the mean clock arrival at the registers.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["enq_*", "req_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_aw*", "axi_w*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_b*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["crd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["lite_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Bench figures, from FIGURE lines of the testbench.
[[goal]]
figure = "bench_sustained_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_sustained_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_first_line_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Outline, fixed at RTL freeze: 166.050 x 262.980 um, 56% utilization of
# cells with scan flip-flops and macros, 1.6 times taller than wide.
[[goal]]
figure = "die_area_um2"
max = 43668
