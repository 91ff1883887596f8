# Herbarium-DQP sign-off configuration for ECO 1 on the layout of release 1.0
include = "signoff/herbarium_dqp.limits.toml"
design = "build/eco1/source/design.json"

# clk and lite_clk are one synchronous pair: lite_clk rises on every other
# rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with the project's own behavioural models, because
# the kit's 256x64 and 32x46 models OR a write into the row and its 64x256
# model is an empty stub.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/dqp_macro_ctl_pkg.sv", "sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/dqp_macro_ctl_pkg.sv", "sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/dqp_macro_ctl_pkg.sv", "sim/macros/fakeram_32x46.sv"]

# Scan is stitched in layout; functional comparison holds it off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"


# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk part to the lite_clk part"

[[allow]]
what = "unread_input"
names = ["lite_wstrb", "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]"]
reason = "the interface page ignores AXI4-Lite byte strobes and reserves request bits 15:9"

# Reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.async_stages"]
reason = "the core reset input enters only its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_lite_reset.async_stages"]
reason = "the AXI4-Lite reset input enters only its own two-stage synchronizer"



# The ECO against the routed layout of release 1.0. Only the working
# registers of the context unit change function: their clear and clock-gate
# enables take the memory test's enable as well as the core reset.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_context.g_consumer*.tail_q*", "u_context.g_consumer*.credit_q*", "u_context.g_consumer*.flight_q*",
    "u_context.dirty*"]
reason = "the working registers (tail, credit, lines in flight) and write-back marks of the context unit are cleared by the memory test as by the core reset, which is the change of ECO 1"

# The ECO's own targets, from the change: one AND or OR gate for each group
# of at most twelve reset pins on one reset net (138 pins on 16 nets gave at
# most 23 groups), a buffer and an inverter for the test's enable, and no
# start cell moved, resized or removed. Routed again: the new nets, the reset
# nets that lose pins, the register net that the buffer taps, and a margin
# for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Hand-off views of release 1.1, from the ECO's database
[[rebuilt]]
committed = "views/release-1.1/herbarium_dqp.lef"
built = "build/eco1/views/herbarium_dqp.lef"

[[rebuilt]]
committed = "views/release-1.1/herbarium_dqp_SS.lib"
built = "build/eco1/views/herbarium_dqp_SS.lib"

[[rebuilt]]
committed = "views/release-1.1/herbarium_dqp_TT.lib"
built = "build/eco1/views/herbarium_dqp_TT.lib"

[[rebuilt]]
committed = "views/release-1.1/herbarium_dqp_FF.lib"
built = "build/eco1/views/herbarium_dqp_FF.lib"
