# Herbarium-DQP endpoint slacks of one mode

# Read a routed database with its extraction at both corners
set previous 6_final
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl
read_spef $flow_dir/6_final.spef

# Put the mode's constraints in place of the functional ones, read after
# the extraction so that the port budgets follow the extracted tree
set mode $::env(VT_MODE)
set_mode $mode
read_constraints constraints/1g1/$mode.sdc
set_propagated_clock [all_clocks]

# Write every setup end at the slow corner within the window, and every
# hold end at either corner within its window
set window_setup 60
set window_hold 30
set file [open $::env(VT_OUT).tmp w]
puts $file "# mode $mode, setup ends at SS under $window_setup ps and hold ends under $window_hold ps"
set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window_setup]
foreach path_end $ends {
    puts $file [format "setup SS %s %.3f" [get_full_name [$path_end endpoint]] [get_property $path_end slack]]
}
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $window_hold] {
        puts $file [format "hold %s %s %.3f" $corner [get_full_name [$path_end endpoint]] \
            [get_property $path_end slack]]
    }
}
source $::env(FLOW_VT_SETTINGS)
foreach port $vt_reference_ports {
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scenes SS] 0]
    puts $file [format "reference SS %s %.3f" $port [get_property [lindex [get_property $path_end points] 0] arrival]]
}
puts $file [format "worst setup SS %.3f" [sta::worst_slack -max -scene SS]]
foreach corner $corners {
    puts $file [format "worst hold %s %.3f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $file "end"
close $file
file rename -force $::env(VT_OUT).tmp $::env(VT_OUT)
puts "vt timing: $mode: [llength $ends] setup ends under $window_setup ps, worst\
    [format %.2f [sta::worst_slack -max -scene SS]] ps"
