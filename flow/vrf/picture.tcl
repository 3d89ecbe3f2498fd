# =============================================================================
# picture.tcl  Picture of the top from its DEF
# =============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells and lane banks, with the signal metal that SHOW_LAYERS names, and
# without the supply nets and the region boxes, whose fill hides the cells.
# Spare groups are drawn on M9, whose own shapes are all supply.
source flow/common/spares.tcl
puts "picture.tcl: [mark_spares M9] spare groups marked"
set shown [expr {[info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {}}]
lappend shown M9
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
save_image -width 800 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(OUT_PNG)
