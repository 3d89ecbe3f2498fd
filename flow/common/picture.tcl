# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells, macros, blockages and pins, without the supply grid and rails
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(OUT_PNG)
