# Herbarium-DQP scan flop swap

set previous 2_2_grid
source flow/load.tcl

# Replace each flop that has a scan twin by the twin, with the same name,
# nets and place. Flops with an asynchronous reset have no twin, and the
# synchronizers' first stages stay out of the chains.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_master [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [plain_name $inst]]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
puts "swapped $swapped flops to scan flops, left $kept out of the chains"
if {!$swapped} {
    error "no flop was swapped"
}

# Connect the new flops' supplies
global_connect
check_supplies

write_def $flow_dir/2_3_scan.def
save_stage 2_3_scan
