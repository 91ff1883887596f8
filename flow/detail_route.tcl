# Herbarium-DQP detailed routing

set previous 5_1_grt
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl

# Route with a fixed seed
# Clear a stop request left by an earlier run
file delete $flow_dir/route.stop
detailed_route -output_drc $flow_dir/route_drc.rpt -or_seed $route_seed -verbose 1 \
    {*}$route_options

# Count the violations, and the wiring faults where the tool checks them
set violations 0
if {[file exists $flow_dir/route_drc.rpt]} {
    set report [open $flow_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set faults 0
if {[info commands wiring_faults] ne ""} {
    set faults [wiring_faults]
} else {
    puts "route: this tool has no check of the wiring alone"
}
puts "route: $violations violations, $faults wiring faults"

# A violation or fault fails the stage, with the database kept for a look
if {$violations || $faults} {
    save_stage 5_2_route_failed
    error "detailed routing left $violations violations and $faults wiring faults"
}
save_stage 5_2_route
