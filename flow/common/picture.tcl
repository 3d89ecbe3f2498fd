# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Cells, macros, blockages and pins, without the supply grid, rails and
# filler cells; with PICTURE_SUPPLY the supply grid alone, without the
# signal, clock and other nets
if {[info exists ::env(PICTURE_SUPPLY)]} {
    set options [list -display_option {{Instances/Physical/Fill cell} false}]
    foreach type {Signal Clock Reset {Tie off} Scan Analog} {
        lappend options -display_option [list Nets/$type false]
    }
} else {
    set options [list \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Instances/Physical/Fill cell} false}]
}

# Metal layers, by default all but M1 and M2. Edge pins and macro blockages
# are drawn only on a shown layer.
if {[info exists ::env(PICTURE_LAYERS)]} {
    set shown $::env(PICTURE_LAYERS)
} else {
    set shown {M3 M4 M5 M6 M7 M8 M9}
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}

# Edge pins as squares on a layer that the block leaves free, since their
# own shapes are narrower than a pixel at this scale
if {[info exists ::env(PICTURE_PIN_LAYER)]} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::env(PICTURE_PIN_LAYER)]
    set half [expr {[$block getDefUnits] * 3 / 10}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] \
                [expr {$x + $half}] [expr {$y + $half}]
        }
    }
    lappend options -display_option [list Layers/$::env(PICTURE_PIN_LAYER) true]
}

# Spare groups
if {[info exists ::env(PICTURE_SPARE_LAYER)]} {
    source flow/common/spares.tcl
    puts "picture.tcl: [mark_spares $::env(PICTURE_SPARE_LAYER)] spare groups marked"
    lappend options -display_option [list Layers/$::env(PICTURE_SPARE_LAYER) true]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(OUT_PNG)
