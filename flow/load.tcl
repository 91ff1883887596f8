# Herbarium-DQP views and the previous stage

source flow/settings.tcl

# A speed grade's own settings over the base's
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
set_thread_count $threads
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow corner, LVT and RVT, and SLVT for repair. From the clock tree on a
# stage names the fast corner too, for hold; the macros' one typical view
# serves every corner.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty {*}$scene $lib_dir/$macro.lib
    }
}

# Netlist, or the database of the stage before
if {$previous eq ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $top
} else {
    read_db $flow_dir/$previous.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair behind the tree keeps a setup margin where the settings give one,
# in hold repair too
set setup_repair_options {}
if {[info exists setup_margin]} {
    set setup_repair_options [list -setup_margin $setup_margin]
}

# Options of the place-and-route tool's own, which the tool layer gives
set tree_options {}
set route_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_TOOL_OPTIONS)
}

# Routing layers, once the floorplan has made the tracks
proc routing_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {$previous ne ""} {
    routing_layers
}

# Wire values, with the mesh layers that the kit leaves without resistance.
# The kit's clock wire value is a mean over lower layers, far above what the
# tree's trunks on M5 have.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_estimate_layer

# Constraints. A warning while they are read means that a name matched
# nothing, so it stops the stage. The fast corner's RVT gates come from a
# newer file than the slow corner's, with arcs that these lack (STA-1122),
# which the first timing after the libraries reports.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set messages [regsub -all -line {^\[WARNING STA-1122\].*$} $messages ""]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints $sdc: $messages"
    }
}
read_constraints $flow_sdc

# Behind the tree the clocks are propagated, and the port budgets count from
# the registers' mean arrival
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Run a script with the test ports free of their case analysis. The timer
# gives a net that a constant holds no slew, so repair and reports would
# leave the scan enable and test mode trees out, but sign-off holds every
# net to its limits in every mode.
proc with_test_ports_free {script} {
    set held {}
    foreach name $::test_ports {
        set value [sta::pin_case_logic_value [sta::find_pin $name]]
        if {$value in {0 1}} {
            dict set held $name $value
            unset_case_analysis [get_ports $name]
        }
    }
    uplevel 1 $script
    dict for {name value} $held {
        set_case_analysis $value [get_ports $name]
    }
}

# Name an instance as the RTL does, without the escapes that the netlist
# puts before brackets
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Name the scan twin of a flop master, or nothing
proc scan_master {name} {
    lassign $::scan_flop_pairs plain scan
    if {[regsub "^${plain}(x\\d+_ASAP7_75t_\[A-Z\]+)\$" $name "${scan}\\1" twin]} {
        return $twin
    }
    return ""
}

# Every supply pin must be on its net
proc check_supplies {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

# Save the stage
proc save_stage {name} {
    write_db $::flow_dir/$name.odb.tmp
    file rename -force $::flow_dir/$name.odb.tmp $::flow_dir/$name.odb
}
