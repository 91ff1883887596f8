# Herbarium-DQP ECO 2: routing of the edited nets alone

# Read the edited layout from its DEF into a scratch session
source flow/settings.tcl
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
set_thread_count $threads
set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
source flow/read_kit.tcl
read_def $eco_dir/edit.def
set block [ord::get_db_block]
set route_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_TOOL_OPTIONS)
}

# Read the nets that the edit touched
set touched {}
set file [open $eco_dir/edit.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "net"} {
        lappend touched [lindex $line 1]
    }
}
close $file
if {![llength $touched]} {
    error "eco: $eco_dir/edit.txt names no net"
}

# Hold every other net as it is: its wires become special wires, which the
# router takes as fixed shapes and never moves, and the net is left out of
# routing. Plain fixed wires would not stop the router from moving them.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wires, [llength $touched] to route"

# Route the edited nets on M2 to M4, below the layers that the change keeps
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $eco_dir/congestion.rpt
file delete $eco_dir/route.stop
set route_options [string map [list $flow_dir/route.stop $eco_dir/route.stop] $route_options]
detailed_route -output_drc $eco_dir/route_drc.rpt -or_seed $route_seed -bottom_routing_layer M2 \
    -top_routing_layer M4 -verbose 1 {*}$route_options

# Count the violations and wiring faults, as the routing stage does
set violations 0
if {[file exists $eco_dir/route_drc.rpt]} {
    set report [open $eco_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set faults 0
if {[info commands wiring_faults] ne ""} {
    set faults [wiring_faults]
}
puts "eco: routing left $violations violations, $faults wiring faults"
if {$violations || $faults} {
    error "eco: routing left $violations violations and $faults wiring faults"
}
write_def $eco_dir/routed.def
