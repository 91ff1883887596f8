# Herbarium-DQP setup timing by path group

# Path groups: bank reads into the line, the selector, and the ports
proc group_report_paths {} {
    group_path -name bank_to_line -from [get_cells -filter "ref_name == $::bank_master" *]
    group_path -name selector -to [get_cells $::selector_cells]
    group_path -name ports -from [all_inputs]
    group_path -name ports -to [all_outputs]
}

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

# Write worst and total hold slack at each corner, with the worst ends
proc hold_report {file corners {count 10}} {
    set summary [format "%-8s %10s %12s %9s" corner whs_ps ths_ps failing]
    set details ""
    foreach corner $corners {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 50]
        set tns 0.0
        set failing 0
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 100.0}]
        append summary \n [format "%-8s %10.1f %12.1f %9d" $corner $worst $tns $failing]
        append details "\n\n$corner: worst hold ends\n" [format "%9s  %s" slack_ps "start -> end"]
        foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
            append details \n [format "%9.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
                [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
        }
    }
    set report [open $file w]
    puts $report $summary$details
    close $report
    puts $summary$details
}
