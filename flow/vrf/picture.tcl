# =============================================================================
# picture.tcl  Picture of the placed top from its DEF
# =============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells and lane banks, without metal, and without the region boxes, whose
# fill hides the cells. Narrower pictures leave the cells out altogether.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$hidden -display_option {Misc/Regions false} $::env(OUT_PNG)
