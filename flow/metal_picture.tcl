# ------------------------------------------------------------------------------
# metal_picture.tcl
# Picture of a routed layout with the spares that a metal-only fix uses
# ------------------------------------------------------------------------------

source flow/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Each used spare stands out in the highlight colour, with the new nets that
# join it, over the whole die.
set cells $::env(PICTURE_CELLS)
if {[llength $cells] == 0} {
    error "metal picture: no spare cell named"
}
foreach name $cells {
    select -type Inst -name $name -highlight 1
}
select -type Net -name metal_* -highlight 1
gui::clear_selections
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# Signal and clock wires on M5 and M7 over the cells and macros, as in the
# release's routed picture.
set options {}
foreach layer {M1 M2 M3 M4 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 -area $area {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
exit
