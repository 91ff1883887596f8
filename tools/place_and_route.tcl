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

# Endpoints that a pin reaches through any cell arc: register inputs, clock
# gate enables and output ports
proc fanout_endpoints {pin} {
    get_fanout -from $pin -endpoints_only -trace_arcs all
}

# The timing model writer gives each arc to an output twice and marks the
# early one with an sdf_cond, as this comment of its own says
set model_early_note {Early times stand in the groups with an sdf_cond}
