# Herbarium-DQP tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synthesize.tcl

# Place and route, one stage script a run
PLACE_AND_ROUTE = laypnr -no_splash -exit

# Equivalence of a netlist against the RTL
CHECK_EQUIVALENCE = tools/equivalence.sh

# Simulation
SIMULATE = poppy sim
