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
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps up and M6 straps across. The
# M6 straps are the block's supply pins, where the top's via stacks land.
# The M5 straps are wider and twice as dense as the kit's (0.12 um every
# 5.4 um), because they alone carry the macros' current down to their M4
# stripes and feed the rails of the crowded rows above the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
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
# Pin channels
# ----------------------------------------------------------------------------
# The pin channels hold no rows, so the M5 straps there feed nothing, while
# every macro wire of the pair climbs the channel. The straps are cut back
# to the top of the macro band over each channel, with their vias to M6.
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
        if {$right_y == $left_y && $gap > 5 * [$block getDefUnits] && $gap < 10 * [$block getDefUnits]} {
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
