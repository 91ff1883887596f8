# Herbarium-DQP floorplan

set previous ""
source flow/load.tcl

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Count cell area with each flop as its scan twin, and collect the macros
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        dict set macros [plain_name $inst] $inst
        continue
    }
    set twin [scan_master [$master getName]]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [plain_name $inst]]} { set excluded 1 }
    }
    if {$twin ne "" && !$excluded} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Place the frozen core in its die
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
routing_layers

# Sort the macros into banks, context and line buffer by their wrapper name
proc wrapper_of {name} { string range $name 0 [string last . $name] }
set banks {}
set contexts {}
set lines {}
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp $bank_macro $name -> bank half]} {
        dict set banks $bank [lsearch -exact $bank_halves $half] $inst
    } elseif {$master eq $context_master && [regexp $context_macro $name]} {
        dict set contexts $name $inst
    } elseif {$master eq $line_master && [regexp $line_macro $name]} {
        dict set lines $name $inst
    } else {
        error "macro $name ($master) matches no wrapper pattern"
    }
}
set contexts [dict values $contexts]
set lines [dict values $lines]
if {[dict size $banks] != 8 || [llength $contexts] != 4 || [llength $lines] != 2} {
    error "expected 8 banks, 4 context and 2 line-buffer macros, found\
        [dict size $banks], [llength $contexts] and [llength $lines]"
}

# Wrapper area, as scan flops, for each macro
proc wrapper_area {inst} {
    set prefix [wrapper_of [$inst getName]]
    set area 0.0
    foreach cell [$::block getInsts] {
        if {[string first $prefix [$cell getName]] != 0 || $cell eq $inst} continue
        set master [$cell getMaster]
        set twin [scan_master [$master getName]]
        if {$twin ne ""} { set master [$::db findMaster $twin] }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}
proc largest_wrapper {insts} {
    set largest 0.0
    foreach inst $insts { set largest [expr {max($largest, [wrapper_area $inst])}] }
    return $largest
}

# Macro sizes in um
set bank_inst [dict get $banks 0 0]
set bank_width [expr {[[$bank_inst getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank_inst getMaster] getHeight] / double($dbu)}]
set line_inst [lindex $lines 0]
set line_width [expr {[[$line_inst getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[$line_inst getMaster] getHeight] / double($dbu)}]
set context_inst [lindex $contexts 0]
set context_height [expr {[[$context_inst getMaster] getHeight] / double($dbu)}]

# Widen the bank channels where two wrappers need more than the setting
set bank_insts {}
dict for {bank halves} $banks { lappend bank_insts {*}[dict values $halves] }
set bank_wrapper [largest_wrapper $bank_insts]
set context_wrapper [largest_wrapper $contexts]
set line_wrapper [largest_wrapper $lines]
set bank_fence [expr {$bank_wrapper / ($bank_height * $fence_density)}]
set channel [expr {max($channel, [snap [expr {2 * ($bank_fence + $macro_halo)}] $macro_grid_x])}]
set context_fence [snap [expr {$context_wrapper / ($context_height * $fence_density)}] 0.054]
set line_fence [snap [expr {$line_wrapper / ($line_height * $fence_density)}] 0.054]

# Bank columns from west to east: a channel between each facing pair, the
# middle two back to back. Columns are stacked from the west on the macro
# grid, in core coordinates, since the core margin is a multiple of it.
proc east {value} { expr {ceil($value / $::macro_grid_x - 1e-9) * $::macro_grid_x} }
set column_x [list [east $west_strip]]
lappend column_x [east [expr {[lindex $column_x 0] + $bank_width + $channel}]]
lappend column_x [expr {[lindex $column_x 1] + $bank_width}]
lappend column_x [east [expr {[lindex $column_x 2] + $bank_width + $channel}]]
set array_east [expr {[lindex $column_x 3] + $bank_width}]

# Bank rows from south to north, the crossbar band between the second and
# third rows at the middle of the core. Rows are stacked from the band
# outward on the macro grid.
proc down {value} { expr {floor($value / $::macro_grid_y + 1e-9) * $::macro_grid_y} }
proc up {value} { expr {ceil($value / $::macro_grid_y - 1e-9) * $::macro_grid_y} }
set band_south [down [expr {$core_height / 2 - $crossbar_band / 2}]]
set band_north [up [expr {$band_south + $crossbar_band}]]
set row_1 [down [expr {$band_south - $bank_height}]]
set row_0 [down [expr {$row_1 - $bank_height}]]
set row_3 [up [expr {$band_north + $bank_height}]]
set row_y [list $row_0 $row_1 $band_north $row_3]

# Line buffers in the east strip, south and north of the band
set line_x [expr {floor(($core_width - $east_margin - $line_width) / $macro_grid_x) * $macro_grid_x}]
set line_y [list [down [expr {$band_south - $line_height}]] $band_north]
set ring_channel [expr {$line_x - $array_east}]
if {$ring_channel < $line_fence + 2 * $macro_halo + 4.0} {
    error "the east strip leaves [format %.1f $ring_channel] um between banks and line buffers"
}

# Place a macro by its core coordinates
proc place {inst x y orientation} {
    set x [expr {$::core_margin + $x}]
    set y [expr {$::core_margin + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Banks 0 to 3 on the west channel, 4 to 7 on the east; the low half west of
# its channel with pins east, the high half east of it with pins west
dict for {bank halves} $banks {
    set pair [expr {$bank / 4}]
    set row [lindex $row_y [expr {$bank % 4}]]
    place [dict get $halves 0] [lindex $column_x [expr {2 * $pair}]] $row MY
    place [dict get $halves 1] [lindex $column_x [expr {2 * $pair + 1}]] $row R0
}

# Context macros stacked at the south end of the west strip, pins east
set y 0.0
foreach inst $contexts {
    place $inst 0 $y MY
    set y [up [expr {$y + $context_height}]]
}

# Line buffers with pins west, toward the crossbar and the ring writer
foreach inst $lines y $line_y {
    place $inst $line_x $y R0
}

# Macros must lie inside the core, apart from each other
set core [$block getCoreArea]
set placed [dict values $macros]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Cut the rows around the macros, leaving the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fence each wrapper into the strip beside its macro's pins
proc fence {inst width} {
    set box [$inst getBBox]
    set halo [um $::macro_halo]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {$x1 + [um $width]}]
    } else {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {$x2 - [um $width]}]
    }
    set name [string trimright [wrapper_of [plain_name $inst]] .]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 [$box yMin] $x2 [$box yMax]
    set group [odb::dbGroup_create $region $name]
    set prefix [wrapper_of [$inst getName]]
    set members 0
    foreach cell [$::block getInsts] {
        if {[string first $prefix [$cell getName]] == 0 && $cell ne $inst} {
            $group addInst $cell
            incr members
        }
    }
    return $members
}
set bank_fence [expr {$channel / 2 - $macro_halo}]
foreach inst $bank_insts { fence $inst $bank_fence }
foreach inst $contexts { fence $inst $context_fence }
foreach inst $lines { fence $inst $line_fence }

# Soft blockages at the mouths of the two bank channels
set array_south [[[dict get $banks 0 0] getBBox] yMin]
set array_north [[[dict get $banks 3 0] getBBox] yMax]
foreach pair {0 2} {
    set x1 [[[dict get $banks [expr {$pair * 2}] 0] getBBox] xMax]
    set x2 [[[dict get $banks [expr {$pair * 2}] 1] getBBox] xMin]
    foreach {y1 y2} [list [expr {$array_south - [um $mouth_depth]}] $array_south \
                         $array_north [expr {$array_north + [um $mouth_depth]}]] {
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $blockage setSoft
    }
}

# Pins: a speed grade takes every signal pin's shape from a released
# layout, so that it drops into the same place; otherwise they go by edge,
# the first group that names a port taking it
if {[info exists pin_start]} {
    set file [open $pin_start]
    set text [read $file]
    close $file
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]
            || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        error "$pin_start: no units or pins"
    }
    set scale [expr {double($dbu) / $def_units}]
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pin_text] {
        if {[string match "* + SPECIAL *" $entry]} continue
        if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "$pin_start: pin not read: [string trim $entry]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$pin_start: pin $name is no port here"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no pin in $pin_start"
        }
    }
    puts "pins: $copied copied from $pin_start"
} else {
    set die [$block getDieArea]
    set taken {}
    foreach side $pin_sides {
        lassign $side edge from to patterns
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[dict exists $taken $name] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    dict set taken $name $edge
                    break
                }
            }
        }
        if {![llength $names]} {
            error "pin group $patterns names no port"
        }
        set length [expr {($edge in {left right} ? [$die dy] : [$die dx]) / double($dbu)}]
        set begin [format %.3f [expr {$from * $length}]]
        set end [format %.3f [expr {$to * $length}]]
        set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    }
    foreach bterm [$block getBTerms] {
        if {![dict exists $taken [$bterm getName]]} {
            error "port [$bterm getName] has no edge"
        }
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance 2.0
}

# Report the floorplan
set report [open $flow_dir/floorplan.rpt w]
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "cell area with scan flops [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "bank channel [format %.3f $channel] um, ring writer channel [format %.3f $ring_channel] um"
puts $report [format "largest wrappers: bank %.1f, context %.1f, line buffer %.1f um2" \
    $bank_wrapper $context_wrapper $line_wrapper]
puts $report [format "fence widths: bank %.3f, context %.3f, line buffer %.3f um" \
    $bank_fence $context_fence $line_fence]
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $report

save_stage 2_1_floorplan
