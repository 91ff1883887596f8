# Herbarium-DQP clock arrivals and root delays

# Arrival of a clock's rising edge at a pin, midway between early and late,
# in ps; empty if no clock reaches it
proc pin_arrival {pin {scene SS}} {
    set scene_option [expr {[llength $::corners] > 1 ? [list -scene $scene] : {}}]
    utl::redirectStringBegin
    report_arrival {*}$scene_option -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of a clock, without macros, clock gates and latches
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc mean_arrival {clock {scene SS}} {
    set times {}
    foreach pin [clock_sinks $clock] {
        set time [pin_arrival $pin $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        error "no register of $clock has a clock arrival"
    }
    mean $times
}

# Mean arrival at the registers that drive a macro's inputs, other macros
# left out
proc driver_arrival {inst {scene SS}} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set times {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set time [pin_arrival $pin $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        error "no register drives macro [$inst getName]"
    }
    mean $times
}

# Mean lead of the macros' clock on the registers that drive them
proc macro_lead {macros {scene SS}} {
    set leads {}
    foreach inst $macros {
        set time [pin_arrival [iterm_pin [$inst findITerm $::macro_clock_pin]] $scene]
        lappend leads [expr {[driver_arrival $inst $scene] - $time}]
    }
    mean $leads
}

# Delay a tree at its root by a chain of buffers ahead of the given pins,
# one at a time, while the gap that the command gives is over half a
# buffer's delay, and take back a buffer that overshoots by more than the
# gap it closed. Returns the number of buffers.
proc delay_root {iterms place gap_command name} {
    set loads [lmap iterm $iterms { get_full_name [iterm_pin $iterm] }]
    set count 0
    set step $::clock_delay_step
    set gap [{*}$gap_command]
    while {$gap > $step / 2} {
        set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $loads \
            -location $place -buffer_name $name]
        estimate_parasitics -placement
        set next [{*}$gap_command]
        if {-$next > $gap} {
            remove_buffers $buffer
            estimate_parasitics -placement
            break
        }
        incr count
        set step [expr {$gap - $next}]
        set gap $next
        if {$count > 40} {
            error "$name: still [format %.1f $gap] ps to make up after 40 buffers"
        }
    }
    puts [format "%s: %d buffers, %.1f ps left" $name $count [{*}$gap_command]]
    return $count
}

# Lead of each macro's clock on its input registers at every corner
proc report_macro_lead {macros file} {
    set report [open $file w]
    puts $report [format "%-44s %6s %10s %10s %8s" macro corner drivers_ps macro_ps lead_ps]
    foreach inst $macros {
        set pin [iterm_pin [$inst findITerm $::macro_clock_pin]]
        foreach corner $::corners {
            set drivers [driver_arrival $inst $corner]
            set time [pin_arrival $pin $corner]
            puts $report [format "%-44s %6s %10.1f %10.1f %8.1f" [string map {\\ ""} [$inst getName]] \
                $corner $drivers $time [expr {$drivers - $time}]]
        }
    }
    close $report
    set report [open $file]
    puts [read $report]
    close $report
}
