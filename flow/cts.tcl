# Herbarium-DQP clock trees

set previous 3_3_place
source flow/settings.tcl
set corners $repair_corners
source flow/load.tcl
source flow/clocks.tcl

# Take the macros' clock pins off the net, so that the tree balances the
# registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "macro [$inst getName] is not clocked straight from clk"
    }
    $pin disconnect
    lappend macro_clocks $inst
}

# Build the trees of both clocks
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}$tree_options
estimate_parasitics -placement

# Delay lite_clk's tree at its root until its registers' mean arrival meets
# that of clk's, since the two are timed as one pair
proc lite_gap {} {
    expr {[mean_arrival clk] - [mean_arrival lite_clk]}
}
proc beside_port {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu) + 3.0}]
}
set lite_port [$block findBTerm lite_clk]
set place [beside_port $lite_port]
set lite_roots [lmap iterm [[$lite_port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
delay_root $lite_roots $place lite_gap lite_clk_delay

# Give the macros a tree of their own from a buffer on clk's root, and delay
# it until the macros lead the registers that drive their inputs by the set
# time. Built from the port, it leaves the register tree unloaded.
set clk_port [$block findBTerm clk]
set place [beside_port $clk_port]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_root]
$macro_root setLocation {*}[lmap value $place {expr {round($value * $dbu)}}]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect [$clk_port getNet]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm Y] connect $macro_net
foreach inst $macro_clocks {
    [$inst findITerm $macro_clock_pin] connect $macro_net
}
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffer \
    -root_buf $clock_buffer {*}$tree_options
estimate_parasitics -placement
proc macro_gap {} {
    expr {[macro_lead $::macro_clocks] - $::macro_clock_lead}
}
delay_root [list [$macro_root findITerm A]] $place macro_gap macro_clock_delay

# Keep the root delays and the macros' tree as built
foreach inst [$block getInsts] {
    if {[regexp {lite_clk_delay|macro_clock} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

save_stage 4_1_tree

# Read the constraints again now that the clocks are propagated, so that
# the port budgets count from the registers' mean arrival
set clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# Let repair size and buffer the scan enable's tree, which the chains'
# stitching built and kept, then repair the limits with a margin for what
# routing adds
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
estimate_parasitics -placement
with_test_ports_free {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}

# Repair setup at the slow corner and hold at both, then legalize
repair_timing -setup -skip_pin_swap -skip_buffer_removal {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$setup_repair_options
detailed_placement
check_placement -verbose

# Report the trees and the macros' lead
report_clock_latency -digits 1
report_macro_lead $macro_clocks $flow_dir/cts_macros.rpt

# Time setup by path group, and hold at each corner
source flow/timing_report.tcl
group_report_paths
timing_report $flow_dir/cts_timing.rpt
hold_report $flow_dir/cts_hold.rpt $corners

global_connect
check_supplies

save_stage 4_2_cts
