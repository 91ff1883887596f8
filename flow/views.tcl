# Herbarium-DQP hand-off views

set previous 6_final
source flow/settings.tcl
set clock_tree_built 1
set views $::env(FLOW_DIR)/views
file mkdir $views

# A timing model is written in a session with its corner alone, so that it
# holds that corner's delays only, and without the ports' driving cells,
# which a parent block gives its own: the driver's delay would otherwise be
# counted into every arc from a port. The other views come from a session
# at the slow corner with the whole constraints.
set corner $::env(FLOW_CORNER)
set corners [list $corner]
if {$::env(FLOW_VIEW) eq "model"} {
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
}
source flow/load.tcl
read_spef $flow_dir/6_final.spef

if {$::env(FLOW_VIEW) eq "model"} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
} else {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    file copy -force $flow_dir/6_final.spef $views/$top.spef
    write_sdc $views/$top.sdc
    write_verilog -remove_cells [concat $tap_master $fill_masters] $views/$top.v
}
