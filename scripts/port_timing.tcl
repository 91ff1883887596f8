# Herbarium-DQP port timing at one corner

source flow/settings.tcl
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
# and earliest arrival, in ps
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
set out [open $::env(PORT_TIMING_OUT).tmp w]
puts $out "# port timing, $side, corner $corner"
puts $out [join {port direction setup_ps hold_ps arrival_max_ps arrival_min_ps} \t]
set count 0
foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clocks} {
        puts $out [join [list $name clock - - - -] \t]
        continue
    }
    if {$name in $missing} {
        puts $out [join [list $name absent - - - -] \t]
        continue
    }
    set setup [figure [get_property $port slack_max]]
    set hold [figure [get_property $port slack_min]]
    set late -
    set early -
    if {$direction eq "output"} {
        set late [extreme max [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]]
        set early [extreme min [list [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]]
    }
    puts $out [join [list $name $direction $setup $hold $late $early] \t]
    incr count
}
puts $out "# end, $count ports"
close $out
file rename -force $::env(PORT_TIMING_OUT).tmp $::env(PORT_TIMING_OUT)
puts "port timing, $side, $corner: $count ports written to $::env(PORT_TIMING_OUT)"
