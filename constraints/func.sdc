# Herbarium-DQP functional mode

set mode func
set core_period 1000
set lite_period 2000
source constraints/environment.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
