# ------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a saved stage
# ------------------------------------------------------------------------------

source flow/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells named by PICTURE_HIGHLIGHT stand out in the highlight colour. The
# highlight needs the viewer, so such a picture is made with -gui, offscreen,
# where the image is written only for a given area.
set area {}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 1
    gui::clear_selections
    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]]
}

# Cells, macros and pins; supply straps and wires are left out.
save_image -resolution 0.12 {*}$area \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
exit
