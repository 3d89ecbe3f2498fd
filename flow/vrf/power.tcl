# =============================================================================
# power.tcl  Top power mesh on M8 and M9, feed points
# =============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc to_um {value} { expr {$value / double($::dbu)} }

set lane {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane [$inst getName] [$inst getBBox]
    }
}
set width       [to_um [$die xMax]]
set height      [to_um [$die yMax]]
set lane_height [to_um [expr {[[dict get $lane u_lane0] yMax] - [[dict get $lane u_lane0] yMin]}]]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Mesh
# -----------------------------------------------------------------------------
# The core's grid above lands on the M9 straps, with the points of each rail
# at most 30 um apart both ways, so each rail gets an M9 strap at most 30 um
# from the next. The M8 straps run along the channel between the M6 strap
# pairs below them, which leaves room for the via stacks from M9 to M6.
# Straps of 1 um and wider need 1 um beside them.
set feed_pitch  30.0
set m9_count    [expr {int(ceil($width / $feed_pitch))}]
set m9_pitch    [expr {$width / $m9_count}]
set m9_width    2.000
set m8_width    1.600
set band_width  2.000
set wide_space  1.000
set m6_offset   0.513
set m6_width    0.288
set m6_spacing  0.096
set m6_pitch    5.400

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails along the rows, M5 up and M6 across as in the lane banks, then the
# mesh. M7 carries signals, so the mesh reaches M6 only through via stacks.
# The cut pitch keeps the stacked vias at the spacing that V6 and V8 need.
# Offsets place the strap's centre line.
set pair_width [expr {2 * $m6_width + $m6_spacing}]
set m8_offset  [expr {$m6_offset - $m6_width / 2 + $pair_width + ($m6_pitch - $pair_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $band_width -spacing [expr {$m6_pitch - $band_width}] \
    -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lane banks
# -----------------------------------------------------------------------------
# Their M6 straps are supply pins, and each M9 strap that crosses one drops a
# via stack onto it. Over a lane bank the grid draws its own M8 straps in the
# gaps between its M6 pairs: in every gap of the macro band, the half next to
# the channel (lower in the north pair, upper in the south pair), and in
# every other gap of the far half.

# Supply strap edges of a placed lane bank, from its bottom edge
proc lane_straps {inst} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {$flipped} {
                    lappend edges [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                } else {
                    lappend edges [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {![llength $edges]} {
        error "power.tcl: [$master getName] has no M6 supply pins"
    }
    return [lsort -integer -index 0 $edges]
}

foreach {grid orients} {lanes_north {R0 MY} lanes_south {MX R180}} {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells lane_bank -orient $orients \
        -halo {1.08 1.08 1.08 1.08}
    add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114

    set inst [expr {$grid eq "lanes_north" ? [$block findInst u_lane0] : [$block findInst u_lane2]}]
    set straps [lane_straps $inst]
    set half   [expr {[[$inst getMaster] getHeight] / 2}]
    set net    VDD
    set plain  0
    foreach below [lrange $straps 0 end-1] above [lrange $straps 1 end] {
        set gap [expr {[lindex $above 0] - [lindex $below 1]}]
        set mid [expr {([lindex $above 0] + [lindex $below 1]) / 2}]
        set in_band [expr {$grid eq "lanes_north" ? $mid < $half : $mid > $half}]
        set strap [expr {$in_band ? $band_width : $m8_width}]
        if {$gap < [expr {($strap + 2 * $wide_space) * $dbu}]} {
            continue
        }
        if {!$in_band && [incr plain] % 2 == 0} {
            continue
        }
        add_pdn_stripe -grid $grid -layer M8 -width $strap -pitch $lane_height \
            -offset [to_um $mid] -number_of_straps 1 -nets $net
        set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
}

pdngen

# Grid check
# The platform gives M8 and M9 no resistance, which stops the checker, so
# they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# One point on every full-height M9 strap of a rail at each of the rows
# below, in the form that the sign-off configuration takes as power.sources.
# Short M9 pieces that pdngen adds for cut-off rails get none.
set rows   [expr {int(ceil($height / $feed_pitch))}]
set row_at {}
for {set row 1} {$row <= $rows} {incr row} {
    lappend row_at [expr {$height * ($row - 0.5) / $rows}]
}

set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box dy] < [$die dy] / 2} {
                continue
            }
            set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach y $row_at {
                if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {[llength $points] < 2} {
        error "power.tcl: $net has no M9 straps to feed"
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

write_db $::env(OUT_DB)
