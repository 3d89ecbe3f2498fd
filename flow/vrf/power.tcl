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
set feed_pitch    30.0
set m9_count      [expr {int(ceil($width / $feed_pitch))}]
set m9_pitch      [expr {$width / $m9_count}]
set m9_width      2.000
set west_m9_width 1.600
set west_m9_offset 3.000
set m8_width      1.600
set band_width    2.000
set wide_space    1.000
set m6_offset     0.513
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.400

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails along the rows, M5 up and M6 across as in the lane banks, then the
# mesh. M7 carries signals, so the mesh reaches M6 only through via stacks.
# Their V6 cuts are as wide as the M6 strap, so they stand 0.34 um apart to
# keep 45 nm between them, and two columns keep the M7 pad under the 0.64 um
# that M7 allows across. Offsets place the strap's centre line.
set pair_width [expr {2 * $m6_width + $m6_spacing}]
set m8_offset  [expr {$m6_offset - $m6_width / 2 + $pair_width + ($m6_pitch - $pair_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Channel pair
# The lane banks' halos cut the lattice's pairs at both edges of the 11.6 um
# channels, so one pair fed each channel, and its rows next to the lane
# banks read 1.84% on VSS at 950 MHz (run 038). A second pair runs along
# the channels 1.9 um below the northern lane banks, clear of the halo and
# of the M8 band of the other net.
set channel_pair [expr {[to_um [[dict get $lane u_lane2] yMax]] + 9.7}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $height \
    -offset $channel_pair -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width $band_width -spacing [expr {$m6_pitch - $band_width}] \
    -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
# The west strip lies under the first VDD strap alone, so it gets a VSS
# strap of its own, which also takes feed points.
add_pdn_stripe -grid core -layer M9 -width $west_m9_width -pitch $width -offset $west_m9_offset \
    -number_of_straps 1 -nets VSS
# The spine's east half, with the permute logic and most hold buffers of
# the top, lies 8 to 28 um from the nearest VSS straps (one on its west
# edge, the next over lane 1) and read 1.82% on VSS (run 018). It gets a
# VSS strap of its own 4 um inside its east edge, with feed points.
set spine_to [to_um [[dict get $lane u_lane1] xMin]]
add_pdn_stripe -grid core -layer M9 -width $west_m9_width -pitch $width -offset [expr {$spine_to - 4.0}] \
    -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.340 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lane banks
# -----------------------------------------------------------------------------
# M6 straps are the lane bank's supply pins, in pairs of VSS below VDD
# every 5.4 um, and every 2.7 um over its macro band. M7 straps cross them
# every 10.8 um and join every strap of their own net: VDD at the x of the
# lane bank's own drop sources as drawn, VSS 0.576 um east. The abstract
# lacks the lane bank's M5 that joins the straps inside, so each strap is
# fed, or the top's drop analysis finds it cut off. An M8 strap of each net
# beside each pair of the 5.4 um lattice keeps the M7 runs under a micron
# there, and under 2.7 um to the pairs between them.
set landing_pitch 10.8
set lane_pair_pitch 5.4
set landing_start 0.732
set m7_width      0.160
set m7_apart      0.576
set m8_lane_width 0.800
set m8_apart      1.200

# M6 strap pairs as drawn, the centre of each pair from the south edge
proc strap_pairs {master} {
    foreach net {VDD VSS} {
        set centres($net) {}
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                    lappend centres($net) [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        # The abstract gives each strap as segments, so a strap's centre
        # line is counted once.
        set centres($net) [lsort -integer -unique $centres($net)]
    }
    if {![llength $centres(VDD)] || [llength $centres(VDD)] != [llength $centres(VSS)]} {
        error "power.tcl: [$master getName] has no M6 supply pairs"
    }
    return [lmap vdd $centres(VDD) vss $centres(VSS) {expr {($vdd + $vss) / 2}}]
}

set lane_master [[$block findInst u_lane0] getMaster]
set pairs       [strap_pairs $lane_master]
set lane_w      [to_um [$lane_master getWidth]]
set lane_h      [$lane_master getHeight]

# Lattice columns as drawn, and the first of them seen from the placed
# instance's west edge
set columns [expr {int(($lane_w - $landing_start) / $landing_pitch) + 1}]
set last    [expr {$landing_start + ($columns - 1) * $landing_pitch}]

foreach orient {R0 MY MX R180} {
    set grid     lanes_$orient
    set mirrored [expr {$orient in {MY R180}}]
    set flipped  [expr {$orient in {MX R180}}]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells lane_bank -orient $orient \
        -halo {1.08 1.08 1.08 1.08}
    foreach net {VDD VSS} shift [list 0.0 $m7_apart] {
        set offset [expr {$mirrored ? $lane_w - $last - $shift : $landing_start + $shift}]
        add_pdn_stripe -grid $grid -layer M7 -width $m7_width -pitch $landing_pitch \
            -offset $offset -nets $net
    }
    # The pairs between those of the 5.4 um lattice are too close for M8
    # straps of their own.
    set last_m8 {}
    foreach pair $pairs {
        if {$last_m8 ne {} && $pair - $last_m8 < 0.9 * $lane_pair_pitch * $dbu} {
            continue
        }
        set last_m8 $pair
        foreach net {VSS VDD} side {-1 1} {
            set y [expr {$pair + $side * $m8_apart * $dbu}]
            # pdngen refuses a strap within its width of the edge, and one
            # closer than 1.2 um to its neighbour, which it then drops. The
            # VSS strap below the first pair is therefore half as wide, at
            # that distance from the edge, since without it the lane bank's
            # edge along the channel read 2.0 % on VSS against 1.5 % on VDD.
            set width $m8_lane_width
            if {$y < $m8_lane_width * $dbu} {
                set width [expr {$m8_lane_width / 2}]
                set y [expr {$width * $dbu}]
            }
            if {$y > $lane_h - $m8_lane_width * $dbu} {
                continue
            }
            set offset [expr {$flipped ? $lane_h - $y : $y}]
            add_pdn_stripe -grid $grid -layer M8 -width $width -pitch [to_um $lane_h] \
                -offset [to_um $offset] -number_of_straps 1 -nets $net
        }
    }
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.080
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.080
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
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
# Written in the form that the sign-off configuration takes as power.sources.
source flow/vrf/feed_points.tcl
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [feed_points $net $feed_pitch] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

write_db $::env(OUT_DB)
