# ------------------------------------------------------------------------------
# routed_picture.tcl
# Picture of the routed layout
# ------------------------------------------------------------------------------

source flow/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires on M2 to M7 over the cells and macros. The supply
# grid would cover everything, so its nets are left out.
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
