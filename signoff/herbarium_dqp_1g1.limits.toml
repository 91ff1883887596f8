# Herbarium-DQP 1.1 GHz speed grade: the specification's limits for the flat block herbarium_dqp_1g1.
# It is the function of release 1.1 in the same outline, pins and supplies, at a core clock of 1.1 GHz
# at SS, 0.63 V, 100 C. The neighbours run at the same clock, so port budgets keep their share of the period.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; a ceiling of twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with each macro's stated power, raised by 10% with the clock.
[power]
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram7_64x256 = 3.3
macro_mw.fakeram_32x46 = 0.55

# Clocks. Modes are func, mbist and shift; the first matching entry binds.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func", "mbist"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# Port budgets: external delay as a share of the port's clock period, against the mean clock
# arrival at the registers (1.0 GHz: 400, 550, 500, 450 ps and 1.0 of 2.0 ns).
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["enq_*", "req_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_aw*", "axi_w*"]
modes = ["func", "mbist"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["axi_b*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["crd_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["lite_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Bench figures, from FIGURE lines of the testbench, in cycles of the core clock.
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

# Outline of release 1.0: 166.050 x 262.980 um. The speed grade takes the same place in the quadrant.
[[goal]]
figure = "die_area_um2"
max = 43668
