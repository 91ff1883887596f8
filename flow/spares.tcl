# Herbarium-DQP spare cells

# Size the groups from the placed standard cells, taps left out
set db [ord::get_db]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master getName] ne $tap_master} {
        incr logic_cells
    }
}
set group_masters {}
set group_width 0
foreach name [concat $spare_tie $spare_group] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend group_masters $master
    incr group_width [$master getWidth]
}
set groups [expr {max(1, round($spare_share * $logic_cells / [llength $spare_group]))}]

# Keep out of the macros with their halos and out of the fences
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc spare_site_free {x1 y1 x2 y2} {
    foreach keepout $::keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
            return 0
        }
    }
    return 1
}

# Spread the groups on a staggered square grid over the free rows,
# narrowing its pitch until enough points are free
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $groups)}]
while 1 {
    set points {}
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $row_height} {set y [expr {$y + $pitch}]} {
        set shift [expr {$line % 2 ? $pitch / 2 : 0}]
        for {set x [expr {[$core xMin] + $pitch / 4 + $shift}]} {$x < [$core xMax] - $group_width} \
                {set x [expr {$x + $pitch}]} {
            set x1 [expr {round($x)}]
            set y1 [expr {round($y)}]
            if {[spare_site_free $x1 $y1 [expr {$x1 + 2 * $group_width}] [expr {$y1 + 2 * $row_height}]]} {
                lappend points [list $x1 $y1]
            }
        }
        incr line
    }
    if {[llength $points] >= $groups} break
    set pitch [expr {$pitch * 0.97}]
}

# Add a group in the middle of the longest free row of any region of the
# check's grid that the pitch passed over, if a quarter of it is free rows
lassign $spare_regions columns region_rows
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $region_rows}]
proc region_of {x y} {
    list [expr {min(int(($x - [$::core xMin]) / $::region_width), $::columns - 1)}] \
        [expr {min(int(($y - [$::core yMin]) / $::region_height), $::region_rows - 1)}]
}
set free {}
set longest {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach fence $keepouts {
        lassign $fence fx1 fy1 fx2 fy2
        if {$fy1 >= [$box yMax] || [$box yMin] >= $fy2} continue
        set cut {}
        foreach span $spans {
            lassign $span left right
            if {$left < min($right, $fx1)} { lappend cut [list $left [expr {min($right, $fx1)}]] }
            if {max($left, $fx2) < $right} { lappend cut [list [expr {max($left, $fx2)}] $right] }
        }
        set spans $cut
    }
    foreach span $spans {
        lassign $span left right
        for {set column 0} {$column < $columns} {incr column} {
            set start [expr {[$core xMin] + $column * $region_width}]
            set end [expr {$start + $region_width}]
            set length [expr {min($right, $end) - max($left, $start)}]
            if {$length <= 0} continue
            set region [list $column [lindex [region_of $start [$box yMin]] 1]]
            if {![dict exists $free $region]} {
                dict set free $region 0
                dict set longest $region 0
            }
            dict set free $region [expr {[dict get $free $region] + $length * $row_height}]
            if {$length > [lindex [dict get $longest $region] 0]} {
                dict set longest $region [list $length \
                    [expr {round((max($left, $start) + min($right, $end) - $group_width) / 2)}] [$box yMin]]
            }
        }
    }
}
set held {}
foreach point $points {
    dict set held [region_of {*}$point] 1
}
dict for {region area} $free {
    if {[dict exists $held $region] || $area < 0.25 * $region_width * $region_height} continue
    lassign [dict get $longest $region] length x y
    if {$length < 2 * $group_width} continue
    lappend points [list $x $y]
    puts "spares: a group added in region $region at [format {%.1f %.1f} [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] um"
}

# Place each group side by side in the row at its point, the tie cell
# first. Inputs take the tie's low output and the flop the core clock;
# outputs stay open.
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach point $points {
    lassign $point x y
    set row_index [expr {int(($y - [$core yMin]) / $row_height)}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    if {![dict exists $row_orient $y]} {
        error "spares: no row at [expr {$y / double($dbu)}] um"
    }
    set orient [dict get $row_orient $y]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    foreach master $group_masters {
        set kind [string tolower [lindex [split [$master getName] _] 0]]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT" && [$master getName] eq $spare_tie} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $tie_net}]
            }
        }
        if {![string match DFF* [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    incr group
}
puts "spares: $group groups of [llength $spare_group] gates and a tie cell for $logic_cells cells,\
    pitch [format %.1f [expr {$pitch / $dbu}]] um"
