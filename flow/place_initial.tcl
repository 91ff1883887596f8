# Herbarium-DQP first placement, to order the scan chains

set previous 2_3_scan
source flow/load.tcl

global_placement -density $place_density

save_stage 3_1_prelim
