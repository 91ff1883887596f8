# Herbarium-DQP fill and final views

set previous 5_2_route
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl

# Fill every gap in the rows
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $flow_dir/6_final.v

# Extract the wires with the kit's rules and its cut resistances, as the
# sign-off does, and time them through the SPEF
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef

# Time setup by path group, and hold at each corner
source flow/timing_report.tcl
group_report_paths
timing_report $flow_dir/final_timing.rpt
hold_report $flow_dir/final_hold.rpt $corners
with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
