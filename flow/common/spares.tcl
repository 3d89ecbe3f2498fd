# ============================================================================
# spares.tcl  Spare cell groups over the standard-cell area
# ============================================================================

# Group contents
set spare_cells {
    flop  SDFHx1_ASAP7_75t_L   2
    nand2 NAND2xp5_ASAP7_75t_L 2
    nor2  NOR2xp33_ASAP7_75t_L 2
    inv   INVx1_ASAP7_75t_L    3
    aoi22 AOI22xp5_ASAP7_75t_L 1
    oai22 OAI22xp5_ASAP7_75t_L 1
    xor2  XOR2xp5_ASAP7_75t_L  2
    ao22  AO22x1_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L    2
    hold  HB4xp67_ASAP7_75t_L  2
    tielo TIELOx1_ASAP7_75t_L  4
    tiehi TIEHIx1_ASAP7_75t_L  1
}
set spare_tie_fanout 12
set spare_tile_reach 18.0
set spare_reach      20.0

proc spare_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Pieces of neighbouring rows with the same ends are joined into
# rectangles {x0 y0 x1 y1}, in database units.
proc spare_rectangles {} {
    set pieces {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set rectangles {}
    dict for {span heights} $pieces {
        lassign $span x0 x1
        set open ""
        foreach height [lsort -integer -index 0 $heights] {
            lassign $height y0 y1
            if {$open ne "" && [lindex $open 3] == $y0} {
                lset open 3 $y1
            } else {
                if {$open ne ""} {
                    lappend rectangles $open
                }
                set open [list $x0 $y0 $x1 $y1]
            }
        }
        lappend rectangles $open
    }
    return $rectangles
}

proc spare_area {rectangle} {
    lassign $rectangle x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

# Fewest equal tiles whose corners lie within the tile reach of their centre
proc spare_tiles {rectangle} {
    lassign $rectangle x0 y0 x1 y1
    set width  [spare_um [expr {$x1 - $x0}]]
    set height [spare_um [expr {$y1 - $y0}]]
    set best ""
    for {set rows 1} {$rows <= int(ceil($height)) + 1} {incr rows} {
        set room [expr {2 * $::spare_tile_reach - $height / $rows}]
        if {$room <= 0} {
            continue
        }
        set columns [expr {max(1, int(ceil($width / $room - 1e-9)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2.0 * $columns)}] \
                                  [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2.0 * $rows)}]]
        }
    }
    return $centres
}

# ----------------------------------------------------------------------------
# Room in the rows
# ----------------------------------------------------------------------------
# Fixed cells, blocks and every placement blockage, soft ones too, are
# obstacles. Spare groups already placed join them.
proc spare_obstacles {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Free spans of a row, as {x0 x1}
proc spare_free_spans {row obstacles} {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend taken [list $x0 $x1]
        }
    }
    set spans {}
    set from [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $from} {
            lappend spans [list $from $x0]
        }
        set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} {
        lappend spans [list $from [$box xMax]]
    }
    return $spans
}

# Spans free in both of two spans lists
proc spare_common {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# Lower of two abutting rows and the left edge nearest a point for a group
# of the given width in each row
proc spare_spot {x y width obstacles} {
    set above {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict set above [list [$box xMin] [$box yMin]] $row
    }
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set key [list [$box xMin] [$box yMax]]
        if {![dict exists $above $key]} {
            continue
        }
        set upper [dict get $above $key]
        set dy [expr {abs([$box yMax] - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach span [spare_common [spare_free_spans $row $obstacles] [spare_free_spans $upper $obstacles]] {
            lassign $span x0 x1
            set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
            if {$x1 - $x0 < $width} {
                continue
            }
            set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
            set left [expr {min(max($left, $x0), $x1 - $width)}]
            set left [expr {$origin + (($left - $origin) / $site) * $site}]
            set cost [expr {$dy + abs($left + $width / 2.0 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $upper $left]
            }
        }
    }
    if {$best eq ""} {
        error "spares.tcl: no room for a group near ([spare_um $x], [spare_um $y])"
    }
    lrange $best 1 3
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# One group in two abutting rows, cells side by side. Every input is on a
# TIELO net of its own group, the flop clocks on the given nets, and the
# outputs are left open.
proc spare_group {number x y clocks obstacles} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set full  [expr {[llength $clocks] > 0}]

    set members {}
    set width 0
    foreach {kind cell count} $::spare_cells {
        if {$kind eq "flop" && !$full} {
            continue
        }
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares.tcl: no cell $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend members $kind $index $master
            incr width [$master getWidth]
        }
    }

    # Two abutting rows, the first cells in the lower one
    set half 0
    set split 0
    foreach {kind index master} $members {
        if {2 * ($half + [$master getWidth]) > $width} {
            break
        }
        incr half [$master getWidth]
        incr split 3
    }
    set row_width [expr {max($half, $width - $half)}]
    lassign [spare_spot $x $y $row_width $obstacles] lower upper left

    set insts {}
    set ties {}
    set inputs {}
    set at 0
    foreach {kind index master} $members {
        set row [expr {$at < $split ? $lower : $upper}]
        if {$at == $split} {
            set start $left
        } elseif {$at == 0} {
            set start $left
        }
        set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr start [$master getWidth]
        incr at 3
        lappend insts $inst
        if {$kind eq "tielo"} {
            set net [odb::dbNet_create $block spare_${number}_tie_$index]
            [$inst findITerm L] connect $net
            lappend ties $net
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                [$inst findITerm CLK] connect [lindex $clocks $index]
            } else {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }

    # Ties, in turn, within the fanout bound
    if {[llength $inputs] > [llength $ties] * $::spare_tie_fanout} {
        error "spares.tcl: [llength $inputs] inputs for [llength $ties] ties"
    }
    set turn 0
    foreach iterm $inputs {
        $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
        incr turn
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    return $insts
}

proc spare_inside {inst group} {
    set box [$inst getBBox]
    foreach region_box [[$group getRegion] getBoundaries] {
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
                && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
            return 1
        }
    }
    return 0
}

proc spare_centre {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# One group at a point, its flops joined to the region group given
proc spare_add {x y clock_of group_of} {
    set clocks [{*}$clock_of $x $y]
    set insts [spare_group $::spare_placed(number) $x $y $clocks $::spare_placed(obstacles)]
    set group [{*}$group_of $x $y]
    foreach inst $insts {
        set box [$inst getBBox]
        lappend ::spare_placed(obstacles) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$group ne "NULL" && [string match *_flop_* [$inst getName]] && [spare_inside $inst $group]} {
            $group addInst $inst
        }
    }
    set centre [spare_centre $insts]
    lappend ::spare_placed(centres) $centre
    if {[llength $clocks]} {
        lappend ::spare_placed(full) $centre
    }
    incr ::spare_placed(number)
}

proc spare_near {x y centres reach} {
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
            return 1
        }
    }
    return 0
}

# Rectangles are taken largest first, and one whose corners and edge
# midpoints already lie within reach of a group gets none. The rest get a
# group at each tile centre. Then the row centres of every rectangle are
# probed each micron: a probe out of reach of every group, or one where
# clock_of asks for flops that is out of reach of every full group, gets a
# group of its own, until none is left. The probes use half a micron less
# than the reach, the most that a site centre lies from a probe. clock_of returns the flop clock
# nets at a point, none for a logic group, and group_of the region group
# that the flops join, or NULL.
proc place_spares {clock_of group_of} {
    set block [ord::get_db_block]
    set reach [spare_dbu $::spare_reach]
    array set ::spare_placed [list number 0 centres {} full {} obstacles [spare_obstacles]]
    set rectangles [lsort -decreasing -command {apply {{a b} {
        expr {[spare_area $a] < [spare_area $b] ? -1 : [spare_area $a] > [spare_area $b]}}}} [spare_rectangles]]

    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set covered 1
        foreach x [list $x0 [expr {($x0 + $x1) / 2}] $x1] {
            foreach y [list $y0 [expr {($y0 + $y1) / 2}] $y1] {
                if {![spare_near $x $y $::spare_placed(centres) $reach]} {
                    set covered 0
                }
            }
        }
        if {$covered} {
            continue
        }
        foreach tile [spare_tiles $rectangle] {
            spare_add {*}$tile $clock_of $group_of
        }
    }
    set tiled $::spare_placed(number)

    # Probes out of reach
    set probe_reach [spare_dbu [expr {$::spare_reach - 0.5}]]
    set step [spare_dbu 1.0]
    set probes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend probes [list $x $y [expr {[llength [{*}$clock_of $x $y]] > 0}]]
        }
    }
    while 1 {
        set open {}
        foreach probe $probes {
            lassign $probe x y flops
            if {![spare_near $x $y $::spare_placed(centres) $probe_reach]
                    || ($flops && ![spare_near $x $y $::spare_placed(full) $probe_reach])} {
                lappend open $probe
            }
        }
        if {![llength $open]} {
            break
        }
        lassign [lindex $open 0] x y flops
        spare_add $x $y $clock_of $group_of
        if {![spare_near $x $y $::spare_placed(centres) $probe_reach]
                || ($flops && ![spare_near $x $y $::spare_placed(full) $probe_reach])} {
            error "spares.tcl: no group can reach ([spare_um $x], [spare_um $y])"
        }
        set probes $open
    }

    # Supplies
    global_connect
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            }
        }
    }
    set number $::spare_placed(number)
    set full [llength $::spare_placed(full)]
    puts "spares.tcl: $number groups, $full full, [expr {$number - $full}] logic,\
        [expr {$number - $tiled}] of them for probes out of reach"
    return $number
}

# ----------------------------------------------------------------------------
# Flops around the tree
# ----------------------------------------------------------------------------
# Every spare is made dont_touch. The tree builder stops on a dont_touch
# register, so the spare flops are released for the tree and held again
# behind it.
proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc release_spare_flops {} {
    foreach inst [spare_flops] {
        $inst setDoNotTouch 0
    }
}

proc hold_spare_flops {} {
    set flops [spare_flops]
    foreach inst $flops {
        $inst setDoNotTouch 1
    }
    llength $flops
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Each group drawn as a box 2 um larger than its cells, on a layer that the
# picture otherwise leaves empty
proc mark_spares {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $group $corners
    }
    set grow [expr {[$block getDefUnits] * 2}]
    dict for {group corners} $boxes {
        lassign $corners x0 y0 x1 y1
        odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
            [expr {$x1 + $grow}] [expr {$y1 + $grow}]
    }
    dict size $boxes
}
