# Herbarium-DQP sign-off configuration for the flat block herbarium_dqp
include = "signoff/herbarium_dqp.limits.toml"
design = "design.json"

# clk and lite_clk are one synchronous pair: lite_clk rises on every other
# rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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


# Hand-off views of release 1.0, held equal to a fresh make views
[[rebuilt]]
committed = "views/release-1.0/herbarium_dqp.lef"
built = "build/flow/views/herbarium_dqp.lef"

[[rebuilt]]
committed = "views/release-1.0/herbarium_dqp_SS.lib"
built = "build/flow/views/herbarium_dqp_SS.lib"

[[rebuilt]]
committed = "views/release-1.0/herbarium_dqp_TT.lib"
built = "build/flow/views/herbarium_dqp_TT.lib"

[[rebuilt]]
committed = "views/release-1.0/herbarium_dqp_FF.lib"
built = "build/flow/views/herbarium_dqp_FF.lib"
