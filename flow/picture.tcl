# ============================================================================
# picture.tcl : layout picture of a stage for the documents
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the power grid, which would cover them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Instances/Pins} false} \
    $::env(PICTURE_IMAGE)
