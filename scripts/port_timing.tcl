# Herbarium-DQP port timing at one corner

source flow/settings.tcl
if {[info exists ::env(PORT_TIMING_THREADS)]} {
    set threads $::env(PORT_TIMING_THREADS)
}
set side $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set corners [list $corner]

# Flat: the hand-off netlist with its parasitics. Model: one instance of the
# timing model in a netlist with the same ports.
if {$side eq "flat"} {
    set previous ""
    source flow/load.tcl
    read_spef $::env(PORT_TIMING_SPEF)
} elseif {$side eq "model"} {
    set_thread_count $threads
    read_liberty $::env(PORT_TIMING_MODEL)
    read_verilog $::env(PORT_TIMING_WRAPPER)
    link_design $::env(PORT_TIMING_WRAPPER_TOP)
} else {
    error "unknown side $side"
}

# Replace whatever constraints were read with the check's own, and stop on
# any that match nothing
set_mode port_timing
utl::teeStringBegin
read_sdc $::env(PORT_TIMING_SDC)
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints $::env(PORT_TIMING_SDC): $messages"
}

# A figure, or '-' where no path is timed
proc figure {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    format %.2f $value
}
proc extreme {side values} {
    set kept {}
    foreach value $values {
        if {[figure $value] ne "-"} {
            lappend kept $value
        }
    }
    if {![llength $kept]} {
        return -
    }
    figure [tcl::mathfunc::$side {*}$kept]
}

# Ports that the model instance does not have
set missing {}
if {$side eq "model"} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_pins -quiet u_model/$name] eq ""} {
            lappend missing $name
        }
    }
}

# Write each port's worst setup and hold slack, and each output's latest
# and earliest arrival, in ps, at every point of clock slew, input slew
# and load
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
set inputs [lmap name [dict keys $ports] {
    set port [dict get $ports $name]
    if {$name in $clocks || [get_property $port direction] ni {input inout}} continue
    set port
}]
set points $::env(PORT_TIMING_POINTS)
set out [open $::env(PORT_TIMING_OUT).tmp w]
puts $out "# port timing, $side, corner $corner"
puts $out [join {port direction clock_slew_ps input_slew_ps load_ff setup_ps hold_ps arrival_max_ps arrival_min_ps} \t]
foreach name [lsort [dict keys $ports]] {
    if {$name in $clocks} {
        puts $out [join [list $name clock - - - - - - -] \t]
    } elseif {$name in $missing} {
        puts $out [join [list $name absent - - - - - - -] \t]
    }
}
set count 0
foreach point $points {
    lassign $point clock_slew input_slew load
    set_input_transition $clock_slew [get_ports $clocks]
    set_input_transition $input_slew $inputs
    set_load $load [all_outputs]
    set count 0
    foreach name [lsort [dict keys $ports]] {
        if {$name in $clocks || $name in $missing} continue
        set port [dict get $ports $name]
        set direction [get_property $port direction]
        set setup [figure [get_property $port slack_max]]
        set hold [figure [get_property $port slack_min]]
        set late -
        set early -
        if {$direction eq "output"} {
            set late [extreme max [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
            set early [extreme min [list [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
        }
        puts $out [join [list $name $direction $clock_slew $input_slew $load $setup $hold $late $early] \t]
        incr count
    }
    puts "port timing, $side, $corner: clock slew $clock_slew ps, input slew $input_slew ps, load $load fF"
}
puts $out "# end, $count ports at [llength $points] points"
close $out
file rename -force $::env(PORT_TIMING_OUT).tmp $::env(PORT_TIMING_OUT)
puts "port timing, $side, $corner: $count ports at [llength $points] points written to $::env(PORT_TIMING_OUT)"
