# Herbarium-DQP ECO 1: the memory test clears the working registers

# Read the routed database of release 1.0 with its extracted wires
set previous 6_final
source flow/settings.tcl
set corners $repair_corners
set clock_tree_built 1
source flow/load.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
foreach corner $corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}

# The change: a new clear term, the memory test's enable, ORed into the core
# reset wherever that reset reaches only the working registers of the
# context unit (tail, credit and lines in flight of each consumer, the
# write-back marks) and their clock gates.
set working_patterns {
    {u_context.g_consumer\[*\].tail_q\[*\]*}
    {u_context.g_consumer\[*\].credit_q\[*\]*}
    {u_context.g_consumer\[*\].flight_q\[*\]*}
    {u_context.dirty\[*\]*}
    {u_context.g_consumer\[*\].u_gate.u_icg}
    {u_context.u_dirty_gate.u_icg}
}
set reset_register {u_core_reset.sync_stages[1]$_DFF_P_}
set test_register {u_mbist.bist[15]$_DFF_P_}
if {[info exists ::env(ECO_TEST_REGISTER)]} {
    set test_register $::env(ECO_TEST_REGISTER)
}
set eco_prefix eco1_

# Stop unless that register is the memory test's enable, the one register
# that selects the test side of every macro wrapper's inputs, so that it
# reaches both the write enable and the first address bit of every macro
set selects {}
set macro_count 0
foreach macro [get_cells -filter {ref_name =~ fakeram*} *] {
    foreach port {we_in addr_in[0]} {
        set starts {}
        foreach cell [get_fanin -to [get_pins [get_full_name $macro]/$port] -startpoints_only -only_cells] {
            dict set starts [get_full_name $cell] 1
        }
        if {$macro_count == 0 && $port eq "we_in"} {
            set selects $starts
        }
        set selects [dict filter $selects script {name value} { dict exists $starts $name }]
    }
    incr macro_count
}
if {$macro_count != 22 || [dict keys $selects] ne [list $test_register]} {
    error "eco: $test_register is not the memory test's enable; of $macro_count macros the test side is\
        selected by [join [dict keys $selects] {, }]"
}
puts "eco: $test_register selects the test side of $macro_count macros"

proc is_working {name} {
    foreach pattern $::working_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Walk a register output's tree: the nets that its value alone sets in the
# functional mode, with their sense (1 where the net equals the register's
# output pin). Each net is set to a constant from the root with both
# values; a net that follows the root both times belongs to the tree. The
# walk stops at every gate whose output does not follow, and the input pins
# of those gates are the tree's leaves.
proc register_tree {register pin_name} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        error "eco: no register $register"
    }
    set root [$inst findITerm $pin_name]
    set root_pin [sta_pin $root]
    set values {}
    foreach value {0 1} {
        set_case_analysis $value $root_pin
        set nets [list [$root getNet]]
        set seen [dict create [[$root getNet] getName] 1]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                foreach output [output_iterms [$iterm getInst]] {
                    set out_net [$output getNet]
                    set level [sta::pin_sim_logic_value [sta_pin $output]]
                    if {$level in {0 1}} {
                        dict set values $value [$out_net getName] $level
                        if {![dict exists $seen [$out_net getName]]} {
                            dict set seen [$out_net getName] 1
                            lappend nets $out_net
                        }
                    }
                }
            }
        }
        unset_case_analysis $root_pin
    }
    set tree [dict create [[$root getNet] getName] 1]
    dict for {name level} [dict get $values 1] {
        if {[dict exists $values 0 $name] && [dict get $values 0 $name] != $level} {
            dict set tree $name $level
        }
    }
    return $tree
}

# Leaf pins of a tree: inputs on its nets of cells outside it
proc tree_leaves {tree} {
    set leaves {}
    dict for {name sense} $tree {
        foreach iterm [[$::block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inside 0
            foreach output [output_iterms [$iterm getInst]] {
                if {[dict exists $tree [[$output getNet] getName]]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend leaves [list $iterm $sense]
            }
        }
    }
    return $leaves
}

# Find the core reset's tree in the functional mode, and the leaves whose
# every endpoint is a working register or its clock gate
set_case_analysis 0 [get_ports test_mode]
set reset_tree [register_tree $reset_register QN]
puts "eco: the core reset's tree has [dict size $reset_tree] nets"
set moved {}
set other 0
foreach leaf [tree_leaves $reset_tree] {
    lassign $leaf iterm sense
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set working 0
    set outside {}
    if {[regexp {^(S?DFF|SDF|ICG|DLL|DHL)} $master]} {
        # a register's or clock gate's own pin; the scan chain keeps its
        # connections
        if {[[$iterm getMTerm] getName] ni {SI SE} && [is_working [plain_name $inst]]} {
            incr working
        } else {
            lappend outside [plain_name $inst]
        }
    } else {
        foreach output [output_iterms $inst] {
            foreach endpoint [fanout_endpoints [sta_pin $output]] {
                set name [string map {\\ ""} [file dirname [get_full_name $endpoint]]]
                if {[is_working $name]} {
                    incr working
                } else {
                    lappend outside $name
                }
            }
        }
    }
    if {$working && [llength $outside]} {
        error "eco: [plain_name $inst] feeds working registers and [llength $outside] others, such as [lindex $outside 0]"
    }
    if {$working} {
        lappend moved $leaf
    } else {
        incr other
    }
}
puts "eco: [llength $moved] reset pins reach only working registers, $other reach other logic"
if {![llength $moved]} {
    error "eco: no reset pin reaches the working registers"
}

# The test-mode multiplexer of the reset lies inside the tree; the clear
# taps the reset behind it, on a net that no longer follows the register
# when the tester owns the reset
set_case_analysis 1 [get_ports test_mode]
set scan_tree [register_tree $reset_register QN]
set_case_analysis 0 [get_ports test_mode]
set behind {}
dict for {name sense} $reset_tree {
    if {![dict exists $scan_tree $name]} {
        dict set behind $name $sense
    }
}
foreach leaf $moved {
    lassign $leaf iterm sense
    if {![dict exists $behind [[$iterm getNet] getName]]} {
        error "eco: [plain_name [$iterm getInst]] takes the reset ahead of its test multiplexer"
    }
}
puts "eco: [dict size $behind] reset nets lie behind the test multiplexer"

# Centre of a list of instances, in database units
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The net of a tree with the given sense whose driver lies nearest a point
proc nearest_net {tree sense point} {
    lassign $point x y
    set best ""
    set best_distance 0
    dict for {name level} $tree {
        if {$level != $sense} continue
        set net [$::block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [list [$driver getInst]]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc new_cell {name master_name point} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name 1
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Start the incremental routing session before any edit
global_route -start_incremental
set db [ord::get_db]
set touched [dict create]

# Split pins into groups of at most twelve by halving the longer side of
# their box
set group_size 12
proc split_groups {iterms} {
    if {[llength $iterms] <= $::group_size} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [centre [list [$iterm getInst]]] 0}]
    set ys [lmap iterm $iterms {lindex [centre [list [$iterm getInst]]] 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] [plain_name [$iterm getInst]] $iterm]
    }
    set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

# Gate each reset net's pins that reach only working registers, in groups
# near each other: an OR with the test's enable where the net is high in
# reset, an AND with the enable's complement where the net is low. The pins
# keep their wires' lengths and gain one gate's delay.
set by_net [dict create]
foreach leaf $moved {
    lassign $leaf iterm sense
    dict lappend by_net [[$iterm getNet] getName] $iterm
}
set added {}
set gates {0 {} 1 {}}
set index 0
dict for {name iterms} $by_net {
    set sense [dict get $reset_tree $name]
    foreach group [split_groups $iterms] {
        set point [centre [lmap iterm $group {$iterm getInst}]]
        set size [expr {[llength $group] > 6 ? 4 : 2}]
        set function [expr {$sense ? "OR2" : "AND2"}]
        set gate [new_cell ${eco_prefix}clear_$index ${function}x${size}_ASAP7_75t_L $point]
        join_pin $gate A [$block findNet $name]
        set net [new_net ${eco_prefix}net_clear_$index]
        join_pin $gate Y $net
        foreach iterm $group {
            join_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
        }
        puts "eco: [llength $group] pins of [string map {\\ ""} $name] ([expr {$sense ? "high" : "low"}] in\
            reset) behind [$gate getName]"
        lappend added $gate
        dict lappend gates $sense $gate
        incr index
    }
}

# The test's enable, from its register's QN (low while the test owns the
# macros): a strong buffer beside the register drives the AND gates, and
# an inverter among the OR gates drives those. The register's own tree,
# which fans out to all macros, arrives too late.
set test_register_inst [$block findInst $test_register]
set test_n_buffer [new_cell ${eco_prefix}test_n_buffer BUFx12f_ASAP7_75t_L [centre [list $test_register_inst]]]
join_pin $test_n_buffer A [[$test_register_inst findITerm QN] getNet]
set test_n_net [new_net ${eco_prefix}net_test_n]
join_pin $test_n_buffer Y $test_n_net
lappend added $test_n_buffer
foreach gate [dict get $gates 0] {
    join_pin $gate B $test_n_net
}
if {[llength [dict get $gates 1]]} {
    set test_inverter [new_cell ${eco_prefix}test_inverter INVx6_ASAP7_75t_L [centre [dict get $gates 1]]]
    join_pin $test_inverter A $test_n_net
    set test_net [new_net ${eco_prefix}net_test]
    join_pin $test_inverter Y $test_net
    lappend added $test_inverter
    foreach gate [dict get $gates 1] {
        join_pin $gate B $test_net
    }
}
puts "eco: [llength $added] cells added"

# Make room for the new cells: take out the fill cells that lie within a
# few microns of each new cell's place, in its row and the rows beside it
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lappend fill_cells $inst
    }
}
set margin_x [expr {$dbu * 3 / 2}]
set margin_y 0
set removed_fill 0
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y0 [expr {[$box yMin] - $margin_y}]
    set y1 [expr {[$box yMax] + $margin_y}]
    set kept {}
    foreach fill $fill_cells {
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
            odb::dbInst_destroy $fill
            incr removed_fill
        } else {
            lappend kept $fill
        }
    }
    set fill_cells $kept
}
puts "eco: $removed_fill fill cells taken out"

# Legalize the new cells alone: every other cell is locked in its place
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
foreach inst $added {
    set box [$inst getBBox]
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) at\
        [format "%.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]"
}

# Fill the gaps again, and join the new cells to the supplies
filler_placement -prefix ${eco_prefix}FILLER_ $fill_masters
global_connect
check_placement -verbose
check_supplies

# Route the touched nets again: the new ones, those that lost pins and
# those that the clear taps
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
file delete $eco_dir/route.stop
set route_options [string map [list $flow_dir/route.stop $eco_dir/route.stop] $route_options]
detailed_route -output_drc $eco_dir/route_drc.rpt -or_seed $route_seed -verbose 1 {*}$route_options

# Count the violations and wiring faults, as the routing stage does
set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
    set report [open $eco_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set faults 0
if {[info commands wiring_faults] ne ""} {
    set faults [wiring_faults]
}
puts "eco: routing left $violations violations, $faults wiring faults"
if {$violations || $faults} {
    write_db $eco_dir/6_final_failed.odb
    error "eco: routing left $violations violations and $faults wiring faults"
}

# Write the database, the DEF and the netlist
write_db $eco_dir/6_final.odb.tmp
file rename -force $eco_dir/6_final.odb.tmp $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $eco_dir/6_final.v

# Extract the wires and time them, as the final stage does
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $eco_dir/6_final.spef
}
source flow/timing_report.tcl
group_report_paths
timing_report $eco_dir/final_timing.rpt
hold_report $eco_dir/final_hold.rpt $corners
with_test_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
