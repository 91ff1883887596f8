# Herbarium-DQP ECO 2: netlist, extraction and timing of the spliced layout

set previous 6_final
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl

# Check the cells, their supplies and the wiring
check_placement -verbose
check_supplies
set faults [wiring_faults]
puts "eco: $faults wiring faults"
if {$faults} {
    error "eco: the spliced layout has $faults wiring faults"
}
write_verilog -remove_cells [concat $tap_master $fill_masters] $flow_dir/6_final.v

# Extract the wires and time them, as the final stage does
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
source flow/timing_report.tcl
group_report_paths
timing_report $flow_dir/final_timing.rpt
hold_report $flow_dir/final_hold.rpt $corners
with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the edited path at each corner
foreach corner $corners {
    report_checks -corner $corner -path_delay min_max -through [get_nets eco2_background] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1
}
