# Herbarium-DQP leakage recovery by threshold swap

# Read release 1.3's routed database with its extraction
set previous 6_final
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl
source $::env(FLOW_VT_SETTINGS)
set vt_dir $::env(VT_DIR)
file mkdir $vt_dir
read_spef $flow_dir/6_final.spef
read_spef -name extracted $flow_dir/6_final.spef

# Time the functional and memory-test modes side by side, each at both
# corners. Scan shift runs at 10 ns, so it needs no setup guard, and its
# hold is checked with the other modes after the swap. The memory-test mode
# has no scene until the scenes below are made.
proc read_mode {mode sdc} {
    set_mode $mode
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set messages [regsub -all -line {^\[WARNING STA-(1122|1556|3373)\].*$} $messages ""]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints $sdc: $messages"
    }
    set_propagated_clock [all_clocks]
    set_mode func
}
proc read_modes {} {
    read_mode func $::flow_sdc

    # The memory-test constraints find their enable register through the
    # fan-in of the macros, which the enable's own constant cuts, so free
    # that pin before they are read again
    if {[info exists ::enable_pin]} {
        set_mode mbist
        unset_case_analysis $::enable_pin
        set_mode func
    }
    read_mode mbist constraints/1g1/mbist.sdc
}
read_modes
foreach corner $corners {
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        lappend libraries $lib_dir/$macro.lib
    }
    define_scene mbist_$corner -mode mbist -liberty $libraries -spef extracted
}
set setup_scenes {SS mbist_SS}
set hold_scenes {SS FF mbist_SS mbist_FF}
foreach scene $setup_scenes {
    puts [format "vt: worst setup in %s %.2f ps" $scene [sta::worst_slack -max -scene $scene]]
}

# Mark the spares, which the database read from DEF holds unmarked, so that
# no command below can change them
set spares 0
foreach inst [$block getInsts] {
    if {[string match $vt_spare_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "vt: $spares spare cells marked dont_touch"

# Find the clock-tree cells: every driver of a clock net
set tree {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tree [[$iterm getInst] getName] 1
        }
    }
}
puts "vt: [dict size $tree] cells drive the clock trees"

# Find the leaves of the port budgets' reference registers. Their clock
# arrival sets every port delay, and their neighbours' clock pins load it.
set reference {}
foreach clock [get_clocks *] {
    set options [at_mean_arrival [get_name $clock]]
    set index [lsearch -exact $options -reference_pin]
    if {$index < 0} {
        error "vt: no reference register for [get_name $clock]"
    }
    set net [[sta::sta_to_db_pin [lindex $options $index+1]] getNet]
    foreach iterm [$net getITerms] {
        dict set reference [[$iterm getInst] getName] 1
    }
    puts "vt: [get_name $clock] port budgets follow [get_full_name [lindex $options $index+1]],\
        on [$net getName] with [llength [$net getITerms]] pins"
}

# Arrival at the slow corner of one input port of each clock, which moves
# with its port budgets' reference register
proc reference_arrivals {} {
    set arrivals {}
    foreach port $::vt_reference_ports {
        foreach scene $::setup_scenes {
            set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scenes $scene] 0]
            dict set arrivals $port/$scene [get_property [lindex [get_property $path_end points] 0] arrival]
        }
    }
    return $arrivals
}
set reference_start [reference_arrivals]
puts "vt: reference arrivals: $reference_start"

# Largest move of a reference arrival since the start, in ps
proc reference_shift {} {
    set shift 0.0
    dict for {port arrival} [reference_arrivals] {
        set shift [expr {max($shift, abs($arrival - [dict get $::reference_start $port]))}]
    }
    return $shift
}
set shift 0.0

# Free cells: logic with a twin one flavour up, outside the tree, the
# reference leaves, the lockups and the spares
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return $suffix
    }
    return ""
}
proc twin {master to} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$to
}
set kept [dict create tree 0 reference 0 lockup 0 spare 0 flop 0 physical 0 macro 0]
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr kept macro
    } elseif {$master eq $tap_master || $master in $fill_masters || [flavour $master] eq ""} {
        dict incr kept physical
    } elseif {[dict exists $tree $name]} {
        dict incr kept tree
    } elseif {[dict exists $reference $name]} {
        dict incr kept reference
    } elseif {[string match $vt_lockup_pattern $name]} {
        dict incr kept lockup
    } elseif {[$inst isDoNotTouch]} {
        dict incr kept spare
    } elseif {!$vt_swap_flops && [[$inst getMaster] isSequential]} {
        dict incr kept flop
    } else {
        lappend free $inst
    }
}
puts "vt: [llength $free] free cells; kept: $kept"

# Worst setup slack over a cell's pins, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Write each free cell's slack before any swap
set file [open $vt_dir/slack_before.txt w]
foreach inst $free {
    puts $file [format "%s %.2f" [$inst getName] [cell_slack $inst]]
}
close $file

# Setup ends under the guard in any setup scene: the worst slack by
# endpoint name, and the endpoint pins
proc ends_under {limit} {
    set found {}
    foreach scene $::setup_scenes {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set pin [$path_end endpoint]
            set name [get_full_name $pin]
            set ::end_pins($name) $pin
            set slack [get_property $path_end slack]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    return $found
}
set before [ends_under $vt_setup_guard]
puts "vt: [dict size $before] setup ends under $vt_setup_guard ps before any swap"

# Ends that break the guard now
proc setup_breaches {} {
    set breaches {}
    dict for {end slack} [ends_under $::vt_setup_guard] {
        if {$slack < [end_floor $end max]} {
            lappend breaches $end
        }
    }
    return $breaches
}

# Database name of a timing cell, or nothing for the top
proc db_name {cell} {
    set inst [sta::sta_to_db_inst $cell]
    expr {$inst eq "NULL" ? "" : [$inst getName]}
}

# Cells that can move an end's worst path: those on it, slowest arc first,
# then the loads of its nets and the sinks on the clock nets from the root
# to its start and end, since flops load the tree
proc path_cells {end delay scenes} {
    set path_end [lindex [find_timing_paths -to $::end_pins($end) -path_delay $delay -scenes $scenes \
        -sort_by_slack] 0]
    set arcs {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set name [db_name [get_cells -of_objects $pin]]
            if {$name ne ""} {
                lappend arcs [list $name [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    set names [lmap arc [lsort -real -decreasing -index 1 $arcs] {lindex $arc 0}]
    foreach pin [[$path_end path] pins] {
        set pins [list $pin]
        if {[get_property $pin direction] eq "output"} {
            lappend pins {*}[get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        }
        foreach cell [get_cells -quiet -of_objects $pins] {
            lappend names [db_name $cell]
        }
    }
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
        foreach cell [get_cells -quiet -of_objects $pin] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL"} {
                lappend names {*}[tree_loads $inst]
            }
        }
    }
    return $names
}

# Cells of an end's whole fan-in and on the loads of its nets, for a
# breach that nothing near its worst path explains: a side input's slew can
# move the path's arcs
proc cone_cells {end} {
    set cells [get_fanin -to $::end_pins($end) -flat -only_cells]
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                lappend cells {*}[get_cells -quiet -of_objects $load]
            }
        }
    }
    set names {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
            lappend names [$inst getName] {*}[tree_loads $inst]
        }
    }
    return $names
}

# Cells on the clock nets from a cell up to the root
proc tree_loads {inst} {
    set names {}
    set seen {}
    set nets [clock_inputs $inst]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                lappend nets {*}[clock_inputs [$iterm getInst]]
            }
        }
    }
    return $names
}
proc clock_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

# Swap a cell to a master, by name
proc swap {name master} {
    if {![replace_cell [sta::find_instance $name] [get_lib_cells $master]]} {
        error "vt: $name cannot take $master"
    }
}

# An end's slack
proc end_slack {end delay} {
    get_property $::end_pins($end) [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
}
# An end's floor. One that was under the guard before may move only with
# the port budgets' reference, less a thousandth of a ps for rounding.
proc end_floor {end delay} {
    if {$delay eq "min"} {
        return $::vt_hold_floor
    }
    if {[dict exists $::before $end]} {
        return [expr {min($::vt_setup_guard, [dict get $::before $end] - $::shift - 0.001)}]
    }
    return $::vt_setup_guard
}

# Take back the round's swaps that can move each breaching end, one at a
# time and slowest arc first, until the end holds its floor again
proc take_back {round_swaps locked check delay scenes} {
    upvar $round_swaps swaps
    upvar $locked held
    set taken 0
    for {set pass 1} {1} {incr pass} {
        set breaches [{*}$check]
        if {![llength $breaches]} break
        if {$pass > 20} {
            error "vt: [llength $breaches] ends still break the guard after 20 passes"
        }
        set undone 0
        foreach end $breaches {
            foreach reach {path cone} {
                set names [expr {$reach eq "path" ? [path_cells $end $delay $scenes] : [cone_cells $end]}]
                foreach name $names {
                    if {[end_slack $end $delay] >= [end_floor $end $delay]} break
                    if {![dict exists $swaps $name]} continue
                    swap $name [dict get $swaps $name]
                    dict unset swaps $name
                    dict set held $name 1
                    incr undone
                }
                if {[end_slack $end $delay] >= [end_floor $end $delay]} break
            }
        }
        if {!$undone} {
            report_checks -to $::end_pins([lindex $breaches 0]) -path_delay $delay -scenes $scenes \
                -format full_clock_expanded -fields {slew cap input_pins} -digits 2
            error "vt: [llength $breaches] ends break the guard with no swap of this round that can move them,\
                first [lindex $breaches 0]"
        }
        incr taken $undone
    }
    return $taken
}

# Keep every cell that can move an end already under the guard as it is,
# so that only the port budgets' reference can move such an end
set guarded {}
foreach end [dict keys $before] {
    foreach name [path_cells $end max $setup_scenes] {
        dict set guarded $name 1
    }
}
set free [lmap inst $free {expr {[dict exists $guarded [$inst getName]] ? [continue] : $inst}}]
puts "vt: [dict size $guarded] cells near the ends under the guard kept, [llength $free] free cells left"

# Keep the cells on the early paths that set each input's hold figure,
# within a window of the worst. A swap there reorders near-equal paths,
# which the port views' tables then miss: with these free, the first views
# of release 1.4 gave axi_wready a hold 3.1 ps off flat timing.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set port_kept {}
foreach port [all_inputs] {
    if {[dict exists $clock_ports [get_full_name $port]]} continue
    set ends [find_timing_paths -from $port -path_delay min -scenes SS -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set worst [get_property [lindex $ends 0] slack]
    foreach path_end $ends {
        if {[get_property $path_end slack] > $worst + $vt_port_hold_window} break
        foreach pin [[$path_end path] pins] {
            foreach cell [get_cells -quiet -of_objects $pin] {
                set name [db_name $cell]
                if {$name ne ""} {
                    dict set port_kept $name 1
                }
            }
        }
    }
}
set free [lmap inst $free {expr {[dict exists $port_kept [$inst getName]] ? [continue] : $inst}}]
puts "vt: [dict size $port_kept] cells on the inputs' early paths kept, [llength $free] free cells left"

# Swap by slack, step by step and round by round
set swapped {}
foreach step $vt_steps {
    lassign $step from to
    set locked {}
    foreach threshold $vt_rounds {
        set round {}
        foreach inst $free {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[flavour $master] ne $from || [dict exists $locked $name]} continue
            if {[cell_slack $inst] < $threshold} continue
            dict set round $name $master
        }
        dict for {name master} $round {
            swap $name [twin $master $to]
        }
        set taken [take_back round locked setup_breaches max $setup_scenes]
        dict for {name master} $round {
            if {![dict exists $swapped $name]} {
                dict set swapped $name $master
            }
        }
        puts [format "vt: %s to %s at %4d ps: %5d swapped, %4d taken back, worst setup %.2f ps" \
            $from $to $threshold [expr {[dict size $round] + $taken}] $taken [sta::worst_slack -max]]
    }
}

# Swaps that stand, by name with the master to go back to
proc standing {} {
    set originals {}
    dict for {name master} $::swapped {
        if {[[[$::block findInst $name] getMaster] getName] ne $master} {
            dict set originals $name $master
        }
    }
    return $originals
}

# Read the constraints again on the swapped layout, whose flops have moved
# the tree's mean arrival and so the port budgets' reference, and take back
# swaps until the guard holds there as well
for {set pass 1} {1} {incr pass} {
    read_modes
    set shift [reference_shift]
    puts [format "vt: the port budgets' reference arrivals moved by %.3f ps at most" $shift]
    set breaches [setup_breaches]
    if {![llength $breaches]} break
    if {$pass > 5} {
        error "vt: [llength $breaches] setup ends break the guard after 5 readings of the constraints"
    }
    set originals [standing]
    set held {}
    set taken [take_back originals held setup_breaches max $setup_scenes]
    puts "vt: constraints read again: $taken swaps taken back for [llength $breaches] ends"
}

# Take back swaps on any path that misses the hold floor at either corner
proc hold_breaches {scene} {
    set breaches {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::vt_hold_floor] {
        set pin [$path_end endpoint]
        set ::end_pins([get_full_name $pin]) $pin
        lappend breaches [get_full_name $pin]
    }
    return $breaches
}
foreach scene $hold_scenes {
    set originals [standing]
    set held {}
    set taken [take_back originals held [list hold_breaches $scene] min [list $scene]]
    puts "vt: hold in $scene: $taken swaps taken back"
}

# List the swaps that stand
set file [open $vt_dir/swaps.tsv.tmp w]
puts $file "instance\tbefore\tafter\tclass"
set count 0
dict for {name master} $swapped {
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    set class [expr {[[$inst getMaster] isSequential] ? "flop" : "logic"}]
    puts $file "$name\t$master\t$now\t$class"
    incr count
}
close $file
file rename -force $vt_dir/swaps.tsv.tmp $vt_dir/swaps.tsv
puts "vt: $count cells swapped"

# Check the guards once more
set breaches [setup_breaches]
if {[llength $breaches]} {
    error "vt: [llength $breaches] setup ends break the guard, first [lindex $breaches 0]"
}
foreach scene $hold_scenes {
    set breaches [hold_breaches $scene]
    if {[llength $breaches]} {
        error "vt: [llength $breaches] hold ends in $scene miss the floor, first [lindex $breaches 0]"
    }
}

# Save the database, layout and netlist, wires as they were
check_placement -verbose
write_db $vt_dir/6_final.odb.tmp
file rename -force $vt_dir/6_final.odb.tmp $vt_dir/6_final.odb
write_def $vt_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $vt_dir/6_final.v

# Extract the unchanged wires again and time the result, as the final
# stage does
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $vt_dir/6_final.spef
read_spef $vt_dir/6_final.spef
read_modes
source flow/timing_report.tcl
group_report_paths
timing_report $vt_dir/final_timing.rpt
hold_report $vt_dir/final_hold.rpt $corners
with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
