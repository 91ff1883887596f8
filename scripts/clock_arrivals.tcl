# Herbarium-DQP clock arrivals at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCKS_CORNER)
set macros $::env(CLOCKS_MACROS)
set macro_pin $::env(CLOCKS_MACRO_PIN)
set out $::env(CLOCKS_OUT)

# Views of the corner
foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CLOCKS_DEF)

# Extract the wires with the kit's rules and cut resistances
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# Constraints of the mode, behind the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]

# Rising-edge arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return ""
}

proc is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# Register clock pins by instance, macros, clock gates and latches aside
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_macro $pin]} continue
    if {[string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} continue
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# Registers on port paths: those that the timed inputs reach, and those
# that reach the outputs
set at_ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $inst]} { dict set at_ports $inst 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $inst]} { dict set at_ports $inst 1 }
}

set file [open $out w]
puts $file "corner\t$corner"
foreach clock [all_clocks] {
    puts $file "clock\t[get_name $clock]\t[get_property $clock period]"
}

# Every register's clock arrival
dict for {inst pin} $clock_pins {
    set found [arrival $pin]
    if {$found eq ""} continue
    lassign $found clock time
    set kind [expr {[dict exists $at_ports $inst] ? "port" : "core"}]
    puts $file "register\t$clock\t[get_full_name $pin]\t[format %.3f $time]\t$kind"
}

# Each macro's clock and the mean arrival at the registers that drive it
set macro_cells {}
foreach macro $macros {
    lappend macro_cells {*}[get_cells -filter "ref_name == $macro" *]
}
foreach inst $macro_cells {
    set pins [get_pins -of_objects $inst -filter "direction == input"]
    set times {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        if {[$pin is_top_level_port] || [is_macro $pin]} continue
        set found [arrival $pin]
        if {$found ne ""} { lappend times [lindex $found 1] }
    }
    set clock [arrival [get_pins -of_objects $inst -filter "name == $macro_pin"]]
    if {$clock eq "" || ![llength $times]} {
        puts $file "macro\t[get_full_name $inst]\t-\t-\t0"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts $file "macro\t[get_full_name $inst]\t[format %.3f [lindex $clock 1]]\t[format %.3f $mean]\t[llength $times]"
}
puts $file "end"
close $file
