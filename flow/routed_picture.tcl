# ------------------------------------------------------------------------------
# routed_picture.tcl
# Picture of the routed layout
# ------------------------------------------------------------------------------

source flow/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells named by PICTURE_HIGHLIGHT stand out in the highlight colour, as in
# picture.tcl, which needs the viewer offscreen and a given area.
set area {}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 1
    gui::clear_selections
    set die  [[ord::get_db_block] getDieArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]]
}

# Signal and clock wires on M5 and M7 over the cells and macros. The supply
# grid would cover everything, so its nets are left out, and the busier
# layers would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$area {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
exit
