# Herbarium-DQP memory test mode

set mode mbist
set core_period 1000
set lite_period 2000
source constraints/environment.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the memory test on. Bit 15 of the controller's broadcast register is
# its enable, which selects the test side of every macro wrapper's input
# multiplexers. The flop has only an inverted output, so 0 there is select 1.
set_case_analysis 0 [get_pins {u_mbist.bist[15]*/QN}]

source constraints/ports.sdc
