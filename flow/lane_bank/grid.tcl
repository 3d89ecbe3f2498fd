# ============================================================================
# grid.tcl  Lane bank power grid to M6
# ============================================================================

source flow/common/open.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------
# The register files stand in two rows along the south edge. The band's top
# and each macro's x span place the straps that only the band needs.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set band_top 0
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
        set band_top [expr {max($band_top, [$box yMax])}]
    }
}
if {![llength $spans]} {
    error "grid.tcl: no register file placed"
}

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps up and M6 straps across. The
# M6 straps are the block's supply pins, where the top's via stacks land.
# The M5 straps are wider and twice as dense as the kit's (0.216 um every
# 2.7 um), because they carry the macros' current down to their M4 stripes
# and feed the rails of the crowded rows above the macros.
#
# The macros draw 4.7 mW each in the workload, 113 of the block's 136 mW,
# and nearly all of the static drop lies over the band: at the worst macro
# of release 1.1 about half in the M6 straps between the landing columns,
# a fifth in the M5 straps and a tenth to a quarter in the macro's own M4
# stripes, where they overhang the last M5 strap (run 027). The band therefore
# takes a second set of M6 pairs half way between the others, which are
# supply pins as well and halve each strap's current and the M5 runs
# between straps, and a second set of M5 straps half way between the
# others over each macro (below).
set m6_pitch  5.400
set m6_offset 0.513
# Pairs of 0.416 um over the band dropped 0.05 points less and cost 2.7 ps
# of hold at FF (run 028).
set band_m6_width 0.288
set m6_pair   [expr {2 * $band_m6_width + 0.096}]
set band_pairs 0
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
while {$core_y0 + $m6_offset + ($band_pairs + 0.5) * $m6_pitch + $m6_pair <= $band_top / double($dbu)} {
    incr band_pairs
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.700 -offset 1.650
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $band_m6_width -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$m6_offset + $m6_pitch / 2}] -number_of_straps $band_pairs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The register files have their supply on M4 stripes across the macro. The
# core grid's M5 straps run over the macros and are joined to every stripe
# they cross. No further straps are added there, since M5 is the only
# vertical layer over the macros and their pin wires need it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M4 pads of the macro vias
# ----------------------------------------------------------------------------
# The vias onto the register files' M4 stripes fill the 96 nm stripe with
# their M4 enclosure, and an M4 shape 96 nm tall, an even multiple of the
# minimum width, breaks the kit's rule M4.W.3 (the macros have no layout
# of their own, so the pad stands alone in the GDS). Their two rows of cuts
# keep no enclosure across the stripe and take it along the strap instead,
# which leaves a pad 82 nm tall that meets the cut enclosure rule.
set block [ord::get_db_block]
set pads 0
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
        continue
    }
    set rows [$params getNumCutRows]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
                      + 2 * [$params getYBottomEnclosure]}]
    if {$height % 48 == 0} {
        $params setYBottomEnclosure 0
        $params setXBottomEnclosure 12
        $via setViaParams $params
        incr pads
    }
}
# Where a strap only partly covers a stripe, at a macro's edge, the via is
# drawn cut by cut, without parameters. Such a via is replaced by a copy
# whose 96 nm M4 pad is 72 nm, three minimum widths, which keeps more than
# the 11 nm of cut enclosure.
set copies {}
foreach via [$block getVias] {
    if {[$via hasParams]} {
        continue
    }
    set even 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M4" && [$box dy] % 48 == 0} {
            set even 1
        }
    }
    if {!$even} {
        continue
    }
    set copy [odb::dbVia_create $block [$via getName]_m4pad]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[$layer getName] eq "M4" && [$box dy] % 48 == 0} {
            set y [expr {($y0 + $y1) / 2}]
            set y0 [expr {$y - 36}]
            set y1 [expr {$y + 36}]
        }
        odb::dbBox_create $copy $layer [$box xMin] $y0 [$box xMax] $y1
    }
    dict set copies [$via getName] $copy
    incr pads
}
set replaced 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set name [[$box getBlockVia] getName]
            if {![dict exists $copies $name]} {
                continue
            }
            lassign [$box getViaXY] x y
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $copies $name] $x $y $shape
            incr replaced
        }
    }
}
puts "grid.tcl: $replaced vias drawn cut by cut replaced by copies with 72 nm pads"
puts "grid.tcl: $pads macro via types given pads off the even widths"

# ----------------------------------------------------------------------------
# Second M5 set over the macros
# ----------------------------------------------------------------------------
# The M5 straps of the second set (1.35 um from those of the first) stay
# only over a macro, where they halve the run along the macro's M4 stripes
# to a strap, and end 3 um above the band, which feeds the rows of the
# macros' clock buffers. Elsewhere M5 keeps its tracks for the signals:
# the strap goes with its vias and the via stacks from the rails.
set m5_pitch  [expr {round(2.700 * $dbu)}]
set m5_width  [expr {round(0.216 * $dbu)}]
set m5_top    [expr {$band_top + round(3.0 * $dbu)}]
set trimmed 0
foreach net {VDD VSS} {
    set swires [[$block findNet $net] getSWires]
    set first {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                set x [$box xMin]
                set first [expr {$first eq {} ? $x : min($first, $x)}]
            }
        }
    }
    if {$first eq {}} {
        error "grid.tcl: no M5 strap of $net"
    }
    # Centre lines of the second set
    set second [expr {$first + $m5_pitch / 2 + $m5_width / 2}]
    foreach swire $swires {
        foreach box [$swire getWires] {
            # The rails and their M1 to M2 vias stay.
            set layers {}
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    if {[$part getTechLayer] ne "NULL"} {
                        lappend layers [[$part getTechLayer] getName]
                    }
                }
            } else {
                set layers [[$box getTechLayer] getName]
            }
            if {![llength [lsearch -all -inline -regexp $layers {^M[345]$}]] \
                    || (![$box isVia] && [$box dx] > $m5_width)} {
                continue
            }
            # A via belongs to the strap whose width holds its centre; a via
            # at a stripe's end may stand off the strap's centre line.
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set r [expr {(($x - $second) % $m5_pitch + $m5_pitch) % $m5_pitch}]
            set off [expr {min($r, $m5_pitch - $r)}]
            if {$off > $m5_width / 2} {
                continue
            }
            set centre [expr {$x - $r + ($r > $m5_pitch / 2 ? $m5_pitch : 0)}]
            set top -1
            foreach span $spans {
                if {$centre - $m5_width / 2 >= [lindex $span 0] && $centre + $m5_width / 2 <= [lindex $span 1]} {
                    set top $m5_top
                }
            }
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                if {[$box yMin] > $top} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box yMax] <= $top} {
                continue
            }
            set layer [$box getTechLayer]
            set x0    [$box xMin]
            set x1    [$box xMax]
            set y0    [$box yMin]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$y0 < $top} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $top $shape
            }
            incr trimmed
        }
    }
}
puts "grid.tcl: $band_pairs M6 pairs added over the macro band, $trimmed M5 straps of the second set trimmed to the macros"

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# The pin channels hold no rows, so the M5 straps there feed nothing, while
# every macro wire of the pair climbs the channel. The straps are cut back
# to the top of the macro band over each channel, with their vias to M6.
# The channels have been 10.28 um wide since run 004; until release 1.1 the
# test below stopped at 10 um, found no channel and cut nothing.
set block [ord::get_db_block]
set band_top 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax]]
        set band_top [expr {max($band_top, [$box yMax])}]
    }
}
set channels {}
foreach left $macros {
    lassign $left left_x0 left_y left_x1
    foreach right $macros {
        lassign $right right_x0 right_y right_x1
        set gap [expr {$right_x0 - $left_x1}]
        if {$right_y == $left_y && $gap > 5 * [$block getDefUnits] && $gap < 12 * [$block getDefUnits]} {
            lappend channels [list $left_x1 $right_x0]
        }
    }
}
set channels [lsort -unique $channels]

set cut 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach channel $channels {
                if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
                    set inside 1
                }
            }
            if {!$inside} {
                continue
            }
            if {[$box isVia]} {
                if {$y < $band_top} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] >= $band_top} {
                continue
            }
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $band_top $x1 $y1 $shape
            incr cut
        }
    }
}
puts "grid.tcl: [llength $channels] pin channels, $cut M5 straps cut back to the macro band"

write_db $::env(OUT_DB)
