# Herbarium-DQP placement

set previous 3_2_stitch
source flow/load.tcl

# Place for timing from the first placement, then repair and legalize.
# Placement leaves the netlist alone, and repair removes no buffers: both
# otherwise hand the loads of one wrapper's gate to an equal gate fenced in
# another wrapper, which runs a net across the die.
global_placement -timing_driven -skip_initial_place -density $place_density \
    -keep_resize_below_overflow 0

# Spare cells, where the settings ask for them, in the rows left free
if {[info exists spare_share]} {
    source flow/spares.tcl
}
estimate_parasitics -placement

# Remember the cells of each wrapper's fence
set fenced {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set fenced [$inst getName] 1
    }
}

# Take foreign buffers out of the fences. Repair puts a buffer into the
# group of the module where it lands, so a buffer on a net that several
# wrappers share, such as test_mode, would tie one fence to another. Cells
# named after the wrapper itself stay.
proc release_new_buffers {block fenced} {
    foreach group [$block getGroups] {
        set prefix "[$group getName]."
        foreach inst [$group getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $fenced [$inst getName]] && [string first $prefix $name] != 0} {
                $group removeInst $inst
            }
        }
    }
}

buffer_ports
repair_design
release_new_buffers $block $fenced

# Legalize before timing repair: placement lets other cells into the fences,
# and legalization moves them out by up to some 50 um
detailed_placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
release_new_buffers $block $fenced
detailed_placement
check_placement -verbose

# Every endpoint and port must be constrained
utl::teeStringBegin
check_setup -verbose
set gaps [utl::teeStringEnd]
if {[regexp -nocase {warning|error} $gaps]} {
    error "check_setup found gaps in the constraints"
}

# Count cells by threshold, and their share of the core with taps and macros
set counts {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {[dict exists $counts SL] ? double([dict get $counts SL]) / $cells : 0.0}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $flow_dir/place.rpt w]
puts $report "cells $cells by threshold: $counts"
puts $report [format "SLVT share %.1f%%" [expr {100 * $slvt_share}]]
puts $report [format "utilization with taps, repair buffers and macros %.1f%%" [expr {100 * $area / $core_area}]]
close $report

# SLVT is held to its share of the cells
if {$slvt_share > $slvt_cap} {
    error "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all, over [expr {100 * $slvt_cap}]%"
}

# Every supply pin on its net, and each net one grid
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Time the slow corner in the functional mode, by path group
estimate_parasitics -placement
source flow/timing_report.tcl
group_report_paths
timing_report $flow_dir/place_timing.rpt

# Views for sign-off's early check, the equivalence check and the picture
write_def $flow_dir/3_3_place.def
write_verilog -remove_cells [list $tap_master] $flow_dir/3_3_place.v
save_stage 3_3_place
