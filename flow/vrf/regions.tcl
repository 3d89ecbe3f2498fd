# =============================================================================
# regions.tcl  Placement regions of the top's units
# =============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc to_um {value} { expr {$value / double($::dbu)} }
proc area_um2 {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set lane {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane [$inst getName] [$inst getBBox]
    }
}
set west_edge   [[dict get $lane u_lane0] xMin]
set spine_from  [[dict get $lane u_lane0] xMax]
set spine_to    [[dict get $lane u_lane1] xMin]
set channel_lo  [[dict get $lane u_lane2] yMax]
set channel_hi  [[dict get $lane u_lane0] yMin]
set south_edge  [[dict get $lane u_lane2] yMin]
set north_edge  [[dict get $lane u_lane0] yMax]
set spine_width [expr {$spine_to - $spine_from}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Registers and clock gates keep their RTL names, so a unit is known by its
# instance name. Its logic is every gate in the fan-in of its registers that
# feeds no register of another region.
set units {
    u_reset                  west
    u_sched_port             west
    u_apb_regs               west
    u_cfg_send               west
    u_cfg_receive            west
    u_err_send               west
    u_err_receive            west
    u_stall                  centre
    u_err_combine            centre
    u_permute                centre
    u_fill_pipe.fill_south   fill_south
    u_fill_pipe.fill_north   fill_north
}

set members {}
set owner   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit region} $units {
        if {[string first $unit. $name] == 0 || [string first $unit\[ $name] == 0} {
            dict lappend members $region $inst
            dict set owner $inst $region
            break
        }
    }
}

# Fan-in cones back to registers, ports and blocks
set reach {}
dict for {region insts} $members {
    set stack $insts
    set seen  {}
    while {[llength $stack]} {
        set inst  [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set from [$driver getInst]
                set master [$from getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $seen $from]} {
                    continue
                }
                dict set seen $from 1
                dict set reach $from $region 1
                lappend stack $from
            }
        }
    }
}
dict for {inst regions} $reach {
    if {[dict size $regions] == 1 && ![dict exists $owner $inst]} {
        dict lappend members [lindex [dict keys $regions] 0] $inst
    }
}

proc unit_area {region} {
    set area 0.0
    foreach inst [dict get $::members $region] {
        set area [expr {$area + [area_um2 $inst]}]
    }
    return $area
}

# -----------------------------------------------------------------------------
# Boxes
# -----------------------------------------------------------------------------
# The west strip holds the scheduler port, APB side, resets and the error
# record. The centre box spans the spine over the lane bank pins that the
# permute and the stall and error combiners reach, channel included, and
# grows about the channel until its cells fit at the region density. The
# fill stages sit at the spine ends, each box tall enough for its stage.
set density 0.5

set centre_lo $channel_lo
set centre_hi $channel_hi
foreach inst [dict get $members centre] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set box [$other getBBox]
                set centre_lo [expr {min($centre_lo, [$box yMin])}]
                set centre_hi [expr {max($centre_hi, [$box yMax])}]
            }
        }
    }
}

set centre_room [expr {round([unit_area centre] / ([to_um $spine_width] * $density) * $dbu)}]
set centre_grow [expr {max(0, ($centre_room - ($centre_hi - $centre_lo)) / 2)}]
set centre_lo   [expr {$centre_lo - $centre_grow}]
set centre_hi   [expr {$centre_hi + $centre_grow}]

proc stage_height {region} {
    set height [expr {[unit_area $region] / ([to_um $::spine_width] * $::density) * $::dbu}]
    expr {int(ceil($height / $::row_height)) * $::row_height}
}
set fill_south_top    [expr {$south_edge + [stage_height fill_south]}]
set fill_north_bottom [expr {$north_edge - [stage_height fill_north]}]

set boxes [list \
    west       [list 0 0 $west_edge [$die yMax]] \
    centre     [list $spine_from $centre_lo $spine_to $centre_hi] \
    fill_south [list $spine_from 0 $spine_to $fill_south_top] \
    fill_north [list $spine_from $fill_north_bottom $spine_to [$die yMax]]]

set report [open $::env(REPORTS_DIR)/regions.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s %7s %9s %7s" region x0 y0 x1 y1 cells "area um2" use]
foreach {region box} $boxes {
    set cells [llength [dict get $members $region]]
    set area  [unit_area $region]
    lassign $box x0 y0 x1 y1
    set room  [expr {[to_um [expr {$x1 - $x0}]] * [to_um [expr {$y1 - $y0}]]}]
    puts $report [format "%-12s %8.2f %8.2f %8.2f %8.2f %7d %9.1f %6.1f%%" $region \
        [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] $cells $area [expr {100 * $area / $room}]]

    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType INCLUSIVE
    odb::dbBox_create $db_region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $db_region $region]
    foreach inst [dict get $members $region] {
        $group addInst $inst
    }
}
close $report

if {$fill_south_top >= $centre_lo || $fill_north_bottom <= $centre_hi} {
    error "regions.tcl: the fill stages meet the centre box"
}

# -----------------------------------------------------------------------------
# Crossing
# -----------------------------------------------------------------------------
# The wires to all four lane bank corners meet where the channel crosses the
# spine. A soft blockage keeps cells out of the crossing to leave them room.
create_blockage -soft -region [list [to_um $spine_from] [to_um $channel_lo] [to_um $spine_to] [to_um $channel_hi]]

# Mouths of the channel
# The lane bank pins nearest the centre sit within a micron of each inner
# corner, and every wire of the east pair passes the channel's east mouth.
# No cell is placed in the last 6 um of the channel at either side of the
# spine, which leaves the lower layers there to those wires.
set mouth 6.0
foreach {x0 x1} [list [expr {[to_um $spine_from] - $mouth}] [to_um $spine_from] \
                      [to_um $spine_to] [expr {[to_um $spine_to] + $mouth}]] {
    create_blockage -region [list $x0 [to_um $channel_lo] $x1 [to_um $channel_hi]]
}

write_db $::env(OUT_DB)
