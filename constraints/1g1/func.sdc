# Herbarium-DQP 1.1 GHz grade, functional mode

set mode func
set core_period 909
set lite_period 1818
source constraints/1g1/environment.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/1g1/ports.sdc
