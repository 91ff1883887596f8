# Herbarium-DQP swapped cells by their new flavour

# Highlight groups of the GUI: 0 green, 1 yellow, 3 magenta
set groups {R 0 L 1}
set colours {R #40ff40 L #ffff40}

# Mark each swapped cell by the flavour that it took
set counts {R 0 L 0}
set file [open $::env(VT_SWAPS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name before after
    if {![regexp {_ASAP7_75t_(L|R)$} $after -> flavour]} {
        error "swap list: cannot read '$line'"
    }
    if {[$block findInst $name] eq "NULL"} {
        error "swap list: no cell $name"
    }
    gui::highlight_inst $name [dict get $groups $flavour]
    dict incr counts $flavour
}
close $file

# Name the colours below the die
set x [expr {[$die xMin] / double($dbu)}]
set y [expr {[$die yMin] / double($dbu) - 2 * $text_size * $resolution}]
label $x $y "to LVT: [dict get $counts L] cells" [dict get $colours L] "top left"
label [expr {$x + ([$die dx] / double($dbu)) / 3}] $y "to RVT: [dict get $counts R] cells" \
    [dict get $colours R] "top left"

# Show the cells alone, without wires, supplies, fill or names
foreach {option value} {
    Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false Instances/Physical/Welltap false
    {Instances/Physical/Fill cell} false Misc/Instances/Names false
} {
    lappend options -display_option [list $option $value]
}
