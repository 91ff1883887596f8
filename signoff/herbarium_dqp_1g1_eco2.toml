# Herbarium-DQP sign-off configuration for ECO 2 on the 1.1 GHz grade
include = "signoff/herbarium_dqp_1g1.limits.toml"
design = "$eco2/design.json"

# clk and lite_clk are one synchronous pair: lite_clk rises on every other
# rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

# The ECO's build folder; a trial elsewhere is judged with -D eco2=FOLDER
[vars]
eco2 = "build/eco2"

[files]
synth = "$eco2/synth/synth.v"
def = "$eco2/6_final.def"
gds = "$eco2/6_final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/1g1/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/1g1/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g1/shift.sdc"]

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

# A metal-only change on the routed layout of release 1.2: every cell, fill
# included, stays in its place, the spare cells take the new logic, and only
# M1 to M4 with their vias are routed again.
[frozen]
start = "build/1g1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["u_mbist.bist[2]"]
reason = "u_mbist.bist[2] is the broadcast register of the background; it now takes the checkerboard in the first pass of March C- and the solid background in the second, which is the change of ECO 2"

# The ECO's own targets, from the planned edit: one spare AO22 takes the
# background's new term, so no cell is added, removed, moved or resized.
# Routed again: the five nets of the edit (the state's decode and the pass
# register's output, which gain the spare's inputs, the spare's output, the
# old term that loses the register's input, and the spare group's tie net,
# which loses two inputs), and 3 for neighbours that the router may move
# where a new wire passes, although the held wiring is meant to move none.
[[goal]]
figure = "cells_added"
max = 0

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
max = 8

# Hand-off views of release 1.3, held equal to a fresh make of the ECO's views
[[rebuilt]]
committed = "views/release-1.3/herbarium_dqp.lef"
built = "$eco2/views/herbarium_dqp.lef"

[[rebuilt]]
committed = "views/release-1.3/herbarium_dqp_SS.lib"
built = "$eco2/views/herbarium_dqp_SS.lib"

[[rebuilt]]
committed = "views/release-1.3/herbarium_dqp_TT.lib"
built = "$eco2/views/herbarium_dqp_TT.lib"

[[rebuilt]]
committed = "views/release-1.3/herbarium_dqp_FF.lib"
built = "$eco2/views/herbarium_dqp_FF.lib"
