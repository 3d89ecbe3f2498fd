# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells, macros, blockages and pins, without the supply grid and rails. A
# routed block is drawn without its signal wires too, which would hide the
# cells.
set options [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false}]
if {[info exists ::env(PICTURE_NO_SIGNALS)]} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(OUT_PNG)
