# ------------------------------------------------------------------------------
# picture.tcl
# Layout picture of a saved stage
# ------------------------------------------------------------------------------

source flow/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; supply straps and wires are left out.
save_image -resolution 0.12 \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
