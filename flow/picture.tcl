# Herbarium-DQP layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Show cells, macros, fences and the M9 straps, which are the supply pins,
# unless the layers to hide and the height in pixels are given
set layers {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(FLOW_PICTURE_HIDE)]} {
    set layers $::env(FLOW_PICTURE_HIDE)
}
set hidden {}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
set resolution 0.2
if {[info exists ::env(FLOW_PICTURE_HEIGHT)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $::env(FLOW_PICTURE_HEIGHT)}]
}
save_image -resolution $resolution {*}$hidden $::env(FLOW_PICTURE)
