# =============================================================================
# feed_points.tcl  Supply feed points on the M9 straps
# =============================================================================

# One point on every full-height M9 strap of a net at each of the rows
# below, spaced at most the pitch apart. Short M9 pieces that pdngen adds
# for cut-off rails get none. Points are {x y} in microns.
proc feed_points {net pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set rows  [expr {int(ceil([$die dy] / double($dbu) / $pitch))}]
    set row_at {}
    for {set row 1} {$row <= $rows} {incr row} {
        lappend row_at [expr {[$die dy] / double($dbu) * ($row - 0.5) / $rows}]
    }

    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box dy] < [$die dy] / 2} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $row_at {
                if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    set points [lsort -real -index 0 [lsort -real -index 1 $points]]
    if {[llength $points] < 2} {
        error "feed_points.tcl: $net has no M9 straps to feed"
    }
    return $points
}
