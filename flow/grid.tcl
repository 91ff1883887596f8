# Herbarium-DQP taps and power grid

set previous 2_1_floorplan
source flow/load.tcl

# Taps and end caps, rows kept clear of the macro halos
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and
# M9 whose M9 straps are the block's supply pins. M7 straps lie under the
# M9 straps.
lassign $strap_m9 width pitch offset spacing
set strap_m7 [list $strap_m7_width $pitch $offset [expr {$width + $spacing - $strap_m7_width}]]
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers 1]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width pitch offset spacing
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing $spacing
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the V6, V7 and V8 cuts' pitch: the spacing that pdngen gives by
# default breaks the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_mesh
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_mesh

# Macros: M5 straps over each one land on its M4 supply pins
foreach {grid masters strap} [list macros [list $bank_master $line_master] $strap_m5 \
        context [list $context_master] $strap_m5_context] {
    define_pdn_grid -name $grid -macro -cells $masters -voltage_domains CORE -halo $grid_halo
    lassign $strap width pitch offset spacing
    add_pdn_stripe -grid $grid -layer M5 -width $width -pitch $pitch -offset $offset \
        -spacing $spacing
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# Check the supplies
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_grid
