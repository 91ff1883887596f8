# Herbarium-DQP global routing

set previous 4_2_cts
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl

# Route: global_route stops the stage on overflow of the tracks, and
# reports use of the adjustment's reserve
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_report_file $flow_dir/congestion.rpt -verbose

# Repair limits and timing on the routes, with the hold margin, and route
# what moved again. The limits keep a margin for what detailed routing
# adds, and are repaired again behind the hold buffers.
estimate_parasitics -global_routing
with_test_ports_free {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -skip_buffer_removal {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$setup_repair_options
with_test_ports_free {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair_timing.rpt
check_placement -verbose

# The kit's LEF has no antenna rules, so this finds nothing; a violation
# would need a diode, which the kit lacks
utl::teeStringBegin
check_antennas -report_file $flow_dir/antenna.rpt
set antennas [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antennas]} {
    error "antenna check: $antennas"
}

# Time setup by path group, and hold at each corner
estimate_parasitics -global_routing
source flow/timing_report.tcl
group_report_paths
timing_report $flow_dir/grt_timing.rpt
hold_report $flow_dir/grt_hold.rpt $corners

global_connect
check_supplies

save_stage 5_1_grt
