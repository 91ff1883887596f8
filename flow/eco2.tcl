# Herbarium-DQP ECO 2: the netlist edit on spare cells

# Read the routed database of the 1.1 GHz grade
set previous 6_final
source flow/settings.tcl
set clock_tree_built 1
source flow/load.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# The change: the background broadcast takes the complement of the pass
# register, so that the checkerboard runs in the first pass of March C- and
# the solid background in the second. The pass register and its decode stay
# as they are, since the end of the test still follows the second pass.
set background_register {u_mbist.bist[2]$_DFF_P_}
if {[info exists ::env(ECO_BACKGROUND_REGISTER)]} {
    set background_register $::env(ECO_BACKGROUND_REGISTER)
}
set pass_register {u_mbist.checkerboard$_DFFE_PP_}
set enable_register {u_mbist.bist[14]$_DFF_P_}
set spare_master AO22x1_ASAP7_75t_R
set eco_prefix eco2_

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Stop unless the register's next state is the AND of the memory test's
# march decode, which is also the next state of the chip-enable broadcast,
# and the inverted output of the pass register: the edit below rests on that
# structure.
set background [find_inst $background_register]
set pass [find_inst $pass_register]
set enable [find_inst $enable_register]
set old_net [[$background findITerm D] getNet]
set old_gate [driver_of $old_net]
set decode_net [[$enable findITerm D] getNet]
set pass_net [[$pass findITerm QN] getNet]
set inputs {}
foreach iterm [$old_gate getITerms] {
    if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
    }
}
set found_decode 0
set found_pass 0
foreach net $inputs {
    if {$net eq $decode_net} {
        set found_decode 1
        continue
    }
    set gate [driver_of $net]
    if {[string match INV* [[$gate getMaster] getName]] && [[$gate findITerm A] getNet] eq $pass_net} {
        set found_pass 1
    }
}
if {![string match AND2* [[$old_gate getMaster] getName]] || [llength $inputs] != 2 || !$found_decode
        || !$found_pass} {
    error "eco: $background_register is not the background broadcast; its next state comes from\
        [[$old_gate getMaster] getName] [$old_gate getName] on [join [lmap net $inputs {$net getName}] {, }]"
}
puts "eco: $background_register takes [[$old_gate getMaster] getName] [$old_gate getName] of the march decode\
    [$decode_net getName] and the inverted pass register"

# Centre of a cell in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the nearest unused spare of its type to the cells that the edit
# touches: a spare is unused while its output is open
set touched_cells [list $background $old_gate $pass [driver_of $decode_net]]
set x 0
set y 0
foreach inst $touched_cells {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
}
set x [expr {$x / [llength $touched_cells]}]
set y [expr {$y / [llength $touched_cells]}]
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $spare_master || ![string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [centre $inst] cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName]]
}
if {![llength $candidates]} {
    error "eco: no unused $spare_master spare"
}
set candidates [lsort -integer -index 0 $candidates]
foreach candidate [lrange $candidates 0 2] {
    lassign $candidate distance name
    puts "eco: spare $name at [format %.1f [expr {$distance / double($dbu)}]] um from the edit"
}
set spare [find_inst [lindex $candidates 0 1]]
set tie_net [[$spare findITerm A1] getNet]

# Reconnect: the spare's first pair takes the decode and the pass register's
# output, its second pair stays on the tie cell, and its output drives the
# background register
set touched [dict create]
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set new_net [odb::dbNet_create $block ${eco_prefix}background]
$new_net setSigType SIGNAL
join_pin $spare A1 $decode_net
join_pin $spare A2 $pass_net
join_pin $spare Y $new_net
join_pin $background D $new_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
lassign [centre $spare] sx sy
puts "eco: [$spare getName] ($spare_master) at [format {%.3f %.3f} [expr {$sx / double($dbu)}]\
    [expr {$sy / double($dbu)}]] um drives [$new_net getName]"

# List the freed gates: cells whose every output now drives nothing
set freed {}
foreach inst [list $old_gate] {
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        lappend freed [$inst getName]
    }
}
puts "eco: [llength $freed] gates freed[expr {[llength $freed] ? ": [join $freed {, }]" : ""}]"

# Take the touched nets' wires off and write the edited layout, with the
# nets to route in a file of their own
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open $eco_dir/edit.txt w]
puts $file "spare [$spare getName] $spare_master [format {%.3f %.3f} [expr {$sx / double($dbu)}]\
    [expr {$sy / double($dbu)}]]"
puts $file "freed [join $freed { }]"
foreach name [lsort [dict keys $touched]] {
    puts $file "net $name"
}
close $file
puts "eco: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"
write_def $eco_dir/edit.def
