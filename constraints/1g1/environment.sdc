# Herbarium-DQP 1.1 GHz grade, clocks and environment

# Clocks
create_clock -name clk -period $core_period [get_ports clk]

# lite_clk is made outside from clk and enters on its own port. Both waveforms
# start at 0, so every rising edge of lite_clk falls on a rising edge of clk
# and the pair is timed as one synchronous system.
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The parent's divider and tree may bring lite_clk to its pin up to 50 ps
# before or after clk. Paths between the two clocks take that offset on top
# of each clock's own uncertainty, in both directions and in every mode.
set pin_offset 50
foreach {launch capture} {clk lite_clk lite_clk clk} {
    set_clock_uncertainty -setup [expr {30 + $pin_offset}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {8 + $pin_offset}] -from $launch -to $capture
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their own arcs get twice
# the derate of the slow-corner cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
