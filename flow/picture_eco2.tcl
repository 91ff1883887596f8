# Herbarium-DQP close-up of ECO 2's edit

proc um {value} { expr {$value / double($::dbu)} }

# Read the edited nets
set edited {}
set file [open $::env(ECO_EDIT)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "net"} {
        lappend edited [lindex $line 1]
    }
}
close $file

# Highlight groups of the GUI: 0 green, 1 yellow, 3 magenta
set spare_group 0
set net_group 1
set cell_group 3

# Mark the used spares: a spare is used once a net other than its group's
# tie net reaches a pin other than the flop's clock
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$net getName] ne "spare_${group}_low"} {
            lappend used $inst
            break
        }
    }
}
if {![llength $used]} {
    error "no spare cell is used"
}

# Mark the edited nets and the cells on them
foreach name $edited {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    gui::highlight_net $name $net_group
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] $cell_group
        }
    }
}

# Frame the used spares with the drivers of their inputs and the loads of
# their outputs, and a margin
set framed $used
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match spare_*_low [$net getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] != [$iterm isOutputSignal]} {
                lappend framed [$other getInst]
            }
        }
    }
}
set x1 [[$block getDieArea] xMax]
set y1 [[$block getDieArea] yMax]
set x2 0
set y2 0
foreach inst $framed {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {4 * $dbu}]
set area [list -area [list [um [expr {$x1 - $margin}]] [um [expr {$y1 - $margin}]] \
    [um [expr {$x2 + $margin}]] [um [expr {$y2 + $margin}]]]]
set resolution [expr {($x2 - $x1 + 2 * $margin) / double($dbu) / 600}]

# Name the used spares beside them
foreach inst $used {
    gui::highlight_inst [$inst getName] $spare_group
    set box [$inst getBBox]
    add_label -position [list [um [$box xMin]] [um [$box yMax]]] -anchor "bottom right" -color #40ff40 \
        -size $text_size "[$inst getName] (used)"
}

# Show the cells and the edited wires alone, without supplies, fill or names
foreach {option value} {
    Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false Instances/Physical/Welltap false
    {Instances/Physical/Fill cell} false Misc/Instances/Names false
} {
    lappend options -display_option [list $option $value]
}
