# Herbarium-DQP 1.1 GHz grade, scan shift mode

set mode shift
set core_period 10000
set lite_period 10000
source constraints/1g1/environment.sdc

# Hold the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/1g1/ports.sdc
