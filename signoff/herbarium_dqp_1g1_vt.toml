# Herbarium-DQP sign-off configuration for the leakage recovery of release 1.4
include = "signoff/herbarium_dqp_1g1.limits.toml"
design = "$eco2/design.json"

# clk and lite_clk are one synchronous pair: lite_clk rises on every other
# rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

# The swap's build folder and release 1.3's, whose patched source and
# synthesis it keeps; a trial elsewhere is judged with -D vt=FOLDER
[vars]
vt = "build/vt"
eco2 = "build/eco2"

[files]
synth = "$eco2/synth/synth.v"
def = "$vt/6_final.def"
gds = "$vt/6_final.gds"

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

# Threshold swaps on the routed layout of release 1.3: every cell keeps its
# place and footprint and every wire and via stays, so only the masters of
# swapped cells, and with them the threshold implants, differ.
[frozen]
start = "build/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a threshold swap changes a cell's master and implant only, so every routing layer and via, the clock tree and the placement must stay as release 1.3 has them"

# The swap's own targets, set from the plan's starting figures before any
# swap was judged. No cell is added, removed or moved, and no net routed
# again.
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
figure = "nets_rerouted"
max = 0

# Cells resized: at most every free SLVT and LVT cell whose worst setup
# slack at the slow corner, in the functional and memory-test modes, was at
# least the 20 ps guard before the swap (11,186 SLVT and 16,287 LVT in the
# plan's figures), since each such cell changes its master once at most
# and no other cell may change.
[[goal]]
figure = "cells_resized"
max = 27473

# Power in the sign-off's workload and corner: not above release 1.3's
# 126.19 mW, which the swap may only lower.
[[goal]]
figure = "power_mw"
max = 126.19

# Hand-off views of release 1.4, held equal to a fresh make of the swap's views
[[rebuilt]]
committed = "views/release-1.4/herbarium_dqp.lef"
built = "$vt/views/herbarium_dqp.lef"

[[rebuilt]]
committed = "views/release-1.4/herbarium_dqp_SS.lib"
built = "$vt/views/herbarium_dqp_SS.lib"

[[rebuilt]]
committed = "views/release-1.4/herbarium_dqp_TT.lib"
built = "$vt/views/herbarium_dqp_TT.lib"

[[rebuilt]]
committed = "views/release-1.4/herbarium_dqp_FF.lib"
built = "$vt/views/herbarium_dqp_FF.lib"
