# Herbarium-DQP place-and-route options of laypnr's own

# Bound the tree's skew: laypnr's tree builder otherwise spends skew on
# timing, and port registers must stay near the mean arrival
set tree_options [list -max_skew $clock_max_skew]

# Stop a detailed route that does not converge once the stop file exists
set route_options [list -droute_stop_file $flow_dir/route.stop]

# Wiring faults by metal alone: opens, dead ends, rings and joints
proc wiring_faults {} {
    check_wiring
}
