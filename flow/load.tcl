# Herbarium-DQP views and the previous stage

source flow/settings.tcl
set_thread_count $threads
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow corner, LVT and RVT, and SLVT for repair
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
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

# Routing layers, once the floorplan has made the tracks
proc routing_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {$previous ne ""} {
    routing_layers
}

# Wire values, with the mesh layers that the kit leaves without resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Constraints. A warning while they are read means that a name matched
# nothing, so it stops the stage.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints $sdc: $messages"
    }
}
read_constraints $flow_sdc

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
