# Herbarium-DQP setup timing by path group

# Cells on a path, the start's own output left out
proc path_levels {path_end} {
    set levels 0
    foreach pin [[$path_end path] pins] {
        if {[$pin is_driver]} { incr levels }
    }
    expr {max($levels - 1, 0)}
}

# Write worst and total slack of each group, its worst paths by start, end,
# levels and slack, and the worst path of each group in full. Path ends go
# stale at the next search, so each group is read out at once.
proc timing_report {file {count 10}} {
    set summary [format "%-14s %10s %12s %9s %9s" group wns_ps tns_ps failing endpoints]
    set details ""
    set timed {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set ends [find_timing_paths -path_group [list $group] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        lappend timed $group
        set tns 0.0
        set failing 0
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        set wns [expr {min([[lindex $ends 0] slack] * 1e12, 0.0)}]
        append summary \n [format "%-14s %10.1f %12.1f %9d %9d" $group $wns $tns $failing [llength $ends]]
        append details "\n\n$group: worst paths\n" [format "%9s %6s  %s" slack_ps levels "start -> end"]
        foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
            append details \n [format "%9.1f %6d  %s -> %s" [expr {[$path_end slack] * 1e12}] \
                [path_levels $path_end] [get_full_name [$path_end startpoint]] \
                [get_full_name [$path_end endpoint]]]
        }
    }
    set report [open $file w]
    puts $report $summary$details
    close $report
    puts $summary$details
    foreach group $timed {
        puts "\n=== $group"
        report_checks -path_group [list $group] -path_delay max -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1
    }
    report_wns
    report_tns
}
