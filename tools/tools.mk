# Herbarium-DQP tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synthesize.tcl

# Place and route, one stage script a run, and the options of its own that
# the stages take
PLACE_AND_ROUTE = laypnr -no_splash -exit
PLACE_AND_ROUTE_OPTIONS = tools/place_and_route.tcl

# Equivalence of a netlist against the RTL
CHECK_EQUIVALENCE = tools/equivalence.sh

# Simulation
SIMULATE = poppy sim
