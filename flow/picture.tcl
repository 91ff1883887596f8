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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Show cells, macros, fences and the M9 straps, which are the supply pins,
# unless the layers to hide, other display options or the height in pixels
# are given
set layers {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(FLOW_PICTURE_HIDE)]} {
    set layers $::env(FLOW_PICTURE_HIDE)
}
set options {}
foreach layer $layers {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(FLOW_PICTURE_OPTIONS)]} {
    foreach {option value} $::env(FLOW_PICTURE_OPTIONS) {
        lappend options -display_option [list $option $value]
    }
}
set resolution 0.2
if {[info exists ::env(FLOW_PICTURE_HEIGHT)]} {
    set resolution [expr {[$die dy] / double($dbu) / $::env(FLOW_PICTURE_HEIGHT)}]
}

# Frame the die with margins in um (west, south, east, north), if given
set area {}
if {[info exists ::env(FLOW_PICTURE_MARGINS)]} {
    lassign $::env(FLOW_PICTURE_MARGINS) west south east north
    set area [list -area [list \
        [expr {[$die xMin] / double($dbu) - $west}] [expr {[$die yMin] / double($dbu) - $south}] \
        [expr {[$die xMax] / double($dbu) + $east}] [expr {[$die yMax] / double($dbu) + $north}]]]
}

# Labels and highlights exist only in the GUI, which the picture must
# then be drawn in (openroad -gui) so that they are not dropped silently.
# Text is given in points and drawn in pixels of the saved image, so a
# picture drawn large to be scaled down needs a larger size.
set text_size 10
if {[info exists ::env(FLOW_PICTURE_TEXT)]} {
    set text_size $::env(FLOW_PICTURE_TEXT)
}
proc label {x y text color anchor {scale 1.0}} {
    add_label -position [list $x $y] -anchor $anchor -color $color \
        -size [expr {round($scale * $::text_size)}] $text
}
if {[info exists ::env(FLOW_PICTURE_TITLE)] || [info exists ::env(FLOW_PICTURE_MARKUP)]} {
    if {![gui::enabled]} {
        error "a title or markup needs the GUI (openroad -gui)"
    }
}

# Title above the die
if {[info exists ::env(FLOW_PICTURE_TITLE)]} {
    label [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
        [expr {[$die yMax] / double($dbu) + $text_size * $resolution}] \
        $::env(FLOW_PICTURE_TITLE) white "bottom center" 1.2
}

# Markup script, which may add labels, highlights and display options
if {[info exists ::env(FLOW_PICTURE_MARKUP)]} {
    source $::env(FLOW_PICTURE_MARKUP)
}

save_image -resolution $resolution {*}$area {*}$options $::env(FLOW_PICTURE)
