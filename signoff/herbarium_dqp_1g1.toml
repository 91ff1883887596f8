# Herbarium-DQP sign-off configuration for release 1.5, the repaired source at the 1.1 GHz grade
include = "signoff/herbarium_dqp_1g1.limits.toml"
design = "$grade/design.json"

# clk and lite_clk are one synchronous pair: lite_clk rises on every other
# rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

# The grade's build folder; a trial layout elsewhere is judged with
# -D grade=FOLDER
[vars]
grade = "build/1g1"

[files]
synth = "$grade/synth/synth.v"
def = "$grade/6_final.def"
gds = "$grade/6_final.gds"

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

# A new layout of the repaired source in release 1.4's place in the
# quadrant: its ports, pin shapes, pin order and outline stay as they are.
# The frame holds release 1.4's outline, rows, macros and pins, written from
# its routed DEF.
[frozen]
start = "flow/release-1.4-frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the same place of the quadrant, so its die and every pin stay where release 1.4 has them"

# Hand-off views of release 1.5, held equal to a fresh make of its views
[[rebuilt]]
committed = "views/release-1.5/herbarium_dqp.lef"
built = "$grade/views/herbarium_dqp.lef"

[[rebuilt]]
committed = "views/release-1.5/herbarium_dqp_SS.lib"
built = "$grade/views/herbarium_dqp_SS.lib"

[[rebuilt]]
committed = "views/release-1.5/herbarium_dqp_TT.lib"
built = "$grade/views/herbarium_dqp_TT.lib"

[[rebuilt]]
committed = "views/release-1.5/herbarium_dqp_FF.lib"
built = "$grade/views/herbarium_dqp_FF.lib"
