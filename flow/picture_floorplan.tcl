# Herbarium-DQP floorplan markup

proc um {value} { expr {$value / double($::dbu)} }
proc middle {low high} { expr {($low + $high) / 2.0 / $::dbu} }

# Show cells, macros, fences and pins, without supplies, taps or names
foreach {option value} {
    Nets/Power false Nets/Ground false Instances/Physical/Welltap false
    Misc/Instances/Names false Misc/Regions true
} {
    lappend options -display_option [list $option $value]
}

# Highlight groups of the GUI: 1 yellow, 2 cyan, 3 magenta, 4 red
set bank_group 2
set line_group 1
set context_group 3
set fence_group 4
set spare_group 0

# Write text with a dark edge, so that it reads over the cells
set line_height [expr {1.2 * $text_size * $resolution}]
proc tag {x y text color anchor {scale 1.0}} {
    set step [expr {0.1 * $::text_size * $::resolution}]
    foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
        label [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] $text black $anchor $scale
    }
    label $x $y $text $color $anchor $scale
}

# Write lines of text centered on a point, downward, each line with a
# dark edge or, inside a macro, plain and smaller
proc lines {x y texts color anchor {edge 1}} {
    set scale [expr {$edge ? 1.0 : 0.85}]
    set step [expr {$scale * $::line_height}]
    set y [expr {$y + ([llength $texts] - 1) * $step / 2.0}]
    foreach text $texts {
        if {$edge} {
            tag $x $y $text $color $anchor
        } else {
            label $x $y $text $color $anchor $scale
        }
        set y [expr {$y - $step}]
    }
}

# Join words with commas into lines of at most a number of characters
proc wrap {words width} {
    set result {}
    set line ""
    foreach word $words {
        if {$line eq ""} {
            set line $word
        } elseif {[string length "$line, $word"] <= $width} {
            append line ", $word"
        } else {
            lappend result "$line,"
            set line $word
        }
    }
    lappend result $line
}

# Sort the macros by the wrapper patterns of the settings, and mark them
set banks {}
set contexts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set x [middle [$box xMin] [$box xMax]]
    set y [middle [$box yMin] [$box yMax]]
    if {[regexp $bank_macro $name -> bank half]} {
        gui::highlight_inst [$inst getName] $bank_group
        dict set banks $bank $half $box
        lines $x $y [list bank $bank $half] black center 0
    } elseif {[regexp $line_macro $name -> half]} {
        gui::highlight_inst [$inst getName] $line_group
        lines $x $y [list "line buffer" $half] black center 0
    } elseif {[regexp $context_macro $name]} {
        gui::highlight_inst [$inst getName] $context_group
        lappend contexts $box
    } else {
        error "macro $name matches no wrapper pattern"
    }
}
if {[dict size $banks] != 8 || [llength $contexts] == 0} {
    error "expected 8 banks and the context macros, found [dict size $banks] and [llength $contexts]"
}

# Mark the cells of every fence
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] $fence_group
    }
}

# Mark the spare cells, where there are any
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] $spare_group
        incr spares
    }
}

# Name the context macros once, east of their fences and south of the bank
# array, which the stack reaches past
set east 0
set south ""
set north 0
foreach box $contexts {
    foreach region [$block getRegions] {
        foreach fence [$region getBoundaries] {
            if {[$fence yMin] == [$box yMin] && [$fence xMin] >= [$box xMax]} {
                set east [expr {max($east, [$fence xMax])}]
            }
        }
    }
    if {$south eq "" || [$box yMin] < $south} { set south [$box yMin] }
    set north [expr {max($north, [$box yMax])}]
}
set array_south [[dict get $banks 0 low] yMin]
set y [middle $south [expr {min($north, $array_south)}]]
lines [expr {[um $east] + 1.0}] $y {context macros} #ff80ff "left center"

# Crossbar band between the second and third bank rows, across the array
set west [[dict get $banks 0 low] xMin]
set east [[dict get $banks 7 high] xMax]
set south [[dict get $banks 1 low] yMax]
set north [[dict get $banks 2 low] yMin]
tag [middle $west $east] [middle $south $north] "crossbar band" white center

# Channels, named beyond their north mouths
set array_north [um [[dict get $banks 3 low] yMax]]
foreach bank {0 4} {
    set x [middle [[dict get $banks $bank low] xMax] [[dict get $banks $bank high] xMin]]
    tag $x [expr {$array_north + $mouth_depth + $line_height}] channel white center
}

# Pin groups by edge, named outside the die at the middle of their pins
set taken {}
foreach side $pin_sides {
    lassign $side edge from to patterns
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $taken $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set taken $name 1
                set box [$bterm getBBox]
                set along [expr {$edge in {left right} ? [$box yMin] : [$box xMin]}]
                if {$low eq "" || $along < $low} { set low $along }
                if {$high eq "" || $along > $high} { set high $along }
                break
            }
        }
    }
    if {$low eq ""} continue
    set words {}
    foreach pattern $patterns {
        lappend words [string trimright [string map {* ""} $pattern] _]
    }
    set texts [wrap $words [expr {$edge in {left right} ? 9 : 14}]]
    set gap [expr {0.5 * $line_height}]
    switch $edge {
        left {
            lines [expr {[um [$die xMin]] - $gap}] [middle $low $high] $texts white "right center"
        }
        right {
            lines [expr {[um [$die xMax]] + $gap}] [middle $low $high] $texts white "left center"
        }
        bottom {
            set y [expr {[um [$die yMin]] - $gap - ([llength $texts] - 1) * $line_height / 2.0}]
            lines [middle $low $high] $y $texts white "top center"
        }
        top {
            set y [expr {[um [$die yMax]] + $gap + ([llength $texts] - 1) * $line_height / 2.0}]
            lines [middle $low $high] $y $texts white "bottom center"
        }
    }
}

# Key to the colors that no label names, and the die size, in a row
# under the die across the picture. Spare cells take the place of the soft
# blockages, which the channels' names mark.
set size [format "die %.1f x %.1f um" [um [$die dx]] [um [$die dy]]]
set key [list {fence cells} red {soft blockages} gray $size white]
if {$spares} {
    set key [list {fence cells} red {spare cells} #40ff40 $size white]
}
set west [um [$die xMin]]
set width [um [$die dx]]
if {[llength $area]} {
    lassign [lindex $area 1] west - east
    set width [expr {$east - $west}]
}
set y [expr {[um [$die yMin]] - 4.6 * $line_height}]
set count [expr {[llength $key] / 2}]
set index 0
foreach {text color} $key {
    tag [expr {$west + ($index + 0.5) * $width / $count}] $y $text $color center
    incr index
}
