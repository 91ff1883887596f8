# Herbarium-DQP constraints of one mode on a netlist

set previous ""
source flow/load.tcl

# Read the mode's constraints over the flow's own; any error or unmatched
# name stops the run
read_constraints $::env(CONSTRAINTS_SDC)
puts "constraints: $::env(CONSTRAINTS_SDC) read on $::env(FLOW_NETLIST)"
