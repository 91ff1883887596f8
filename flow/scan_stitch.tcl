# Herbarium-DQP scan chains

set previous 3_1_prelim
source flow/load.tcl
set db [ord::get_db]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::made $inst
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take an output port off the tie or buffer that holds it low, and remove
# what then drives nothing
proc free_port {bterm} {
    set net [$bterm getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        $term disconnect
        set used 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set used 1 }
        }
        if {$used} continue
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
                set source [lindex [$input getITerms] 0]
                if {[$source isOutputSignal]} {
                    set tie [$source getInst]
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

# Sort the scan flops by clock
set made {}
set flops {clk {} lite_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# Order each clock's flops along columns of the die, up one and down the next
set column [expr {$scan_column * $dbu}]
set order {}
foreach port {clk lite_clk} {
    set keyed {}
    foreach inst [dict get $flops $port] {
        lassign [centre $inst] x y
        set index [expr {int($x / $column)}]
        lappend keyed [list [expr {$index * 1e9 + ($index % 2 ? -$y : $y)}] $inst]
    }
    foreach item [lsort -real -index 0 $keyed] {
        lappend order [lindex $item 1]
    }
}

# Cut the order into chains whose lengths differ by one at most
set total [llength $order]
set report [open $flow_dir/scan_chains.rpt w]
puts $report "chain length lockups first last"
set start 0
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Stitch from scan_in through each flop, with a lockup latch where the
    # chain passes from clk to lite_clk
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set lockups 0
    set domain ""
    set last ""
    foreach inst $members {
        set clock [[$inst findITerm CLK] getNet]
        set port [clock_port [$inst findITerm CLK]]
        if {$domain ne "" && $port ne $domain} {
            lassign [centre $inst] x y
            set latch [new_cell $lockup_master scan_lockup_$chain $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set net [new_net scan_lockup_q_$chain]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "scan_[$inst getName]"]
        }
        set net [$output getNet]
        set domain $port
        set last $inst
    }

    # Drive scan_out through a buffer of its own
    set port [$block findBTerm "scan_out\[$chain\]"]
    free_port $port
    lassign [centre $last] x y
    set buffer [new_cell $scan_buffer scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$port getNet]

    # Give scan_en a tree: a buffer for each chain, and one for each run of
    # flops along the chain
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set trunk [new_cell $scan_buffer scan_enable_buffer_$chain \
        [expr {$sum_x / $length}] [expr {$sum_y / $length}]]
    [$trunk findITerm A] connect $scan_enable
    set trunk_net [new_net scan_enable_$chain]
    [$trunk findITerm Y] connect $trunk_net
    for {set first 0} {$first < $length} {incr first $scan_enable_fanout} {
        set run [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
        lassign [centre [lindex $run [expr {[llength $run] / 2}]]] x y
        set leaf [new_cell $scan_leaf_buffer scan_enable_buffer_${chain}_$first $x $y]
        [$leaf findITerm A] connect $trunk_net
        set leaf_net [new_net scan_enable_${chain}_$first]
        [$leaf findITerm Y] connect $leaf_net
        foreach inst $run {
            set pin [$inst findITerm SE]
            $pin disconnect
            $pin connect $leaf_net
        }
    }

    puts $report "$chain $length $lockups [plain_name [lindex $members 0]] [plain_name $last]"
}
close $report

# Chain lengths within the balance
set longest [expr {$total / $scan_chains + ($total % $scan_chains > 0)}]
set shortest [expr {$total / $scan_chains}]
if {$longest - $shortest > $scan_balance * $longest} {
    error "scan chains of $shortest to $longest flops are out of balance"
}
puts "stitched $total scan flops into $scan_chains chains of $shortest to $longest"

# Keep the latches and buffers of the chains through repair
foreach inst $made {
    $inst setDoNotTouch 1
}

global_connect
check_supplies

save_stage 3_2_stitch
