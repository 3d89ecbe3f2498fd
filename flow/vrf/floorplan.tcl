# =============================================================================
# floorplan.tcl  Top outline, lane bank placement and rows
# =============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Grid and lane bank outline
# -----------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lanes [$inst getName] $inst
    }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "floorplan.tcl: expected the blocks u_lane0 to u_lane3, found [dict keys $lanes]"
}
set lane_master [[dict get $lanes u_lane0] getMaster]
set lane_width  [$lane_master getWidth]
set lane_height [$lane_master getHeight]

# -----------------------------------------------------------------------------
# Strips and channels
# -----------------------------------------------------------------------------
# The west strip, spine, channel and edge strips start at the plan's widths
# in microns. The lane banks then move by whole sites and rows until every
# pin sits on a routing track of the top. The north pair moves only south,
# so the channel never grows past its width.
set west_strip 8.0
set spine      24.0
set channel    12.0
set edge_strip 4.0

proc um {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {$value / double($::dbu)} }

# A pin of the master on a layer of the given direction
proc probe_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction} {
                    return [list [$mterm getName] $layer]
                }
            }
        }
    }
    error "floorplan.tcl: [$master getName] has no pin on a [string tolower $direction] layer"
}

proc on_track {layer coordinate axis} {
    set grid [$::block findTrackGrid $layer]
    lassign [$grid getGridPattern$axis 0] origin count step
    expr {($coordinate - $origin) % $step == 0}
}

# Moves a lane bank from (x, y) by whole sites and rows in the given
# directions until its probe pins sit on the top's tracks.
proc place_lane {name orient x y x_step y_step} {
    set inst   [dict get $::lanes $name]
    set master [$inst getMaster]
    lassign [probe_pin $master VERTICAL]   across_pin across_layer
    lassign [probe_pin $master HORIZONTAL] along_pin  along_layer
    $inst setOrient $orient
    set x [expr {$x / $::site_width * $::site_width}]
    set y [expr {$y / $::row_height * $::row_height}]
    for {set tries 0} {$tries < 64} {incr tries} {
        $inst setLocation $x 0
        set box [[$inst findITerm $across_pin] getBBox]
        if {[on_track $across_layer [expr {([$box xMin] + [$box xMax]) / 2}] X]} {
            break
        }
        incr x [expr {$x_step * $::site_width}]
    }
    for {set steps 0} {$steps < 64} {incr steps} {
        $inst setLocation $x $y
        set box [[$inst findITerm $along_pin] getBBox]
        if {[on_track $along_layer [expr {([$box yMin] + [$box yMax]) / 2}] Y]} {
            break
        }
        incr y [expr {$y_step * $::row_height}]
    }
    if {$tries == 64 || $steps == 64} {
        error "floorplan.tcl: $name finds no place with its pins on tracks"
    }
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# The die is sized from a first placement of the lane banks, then the rows
# and tracks are made and the banks placed for good.
set large [um 1000]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [to_um $large] [to_um $large]] \
    -core_area [list 0 0 [to_um $large] [to_um $large]]
source $::env(MAKE_TRACKS)

lassign [place_lane u_lane2 MX [um $west_strip] [um $edge_strip] 1 1] west_x south_y
set east_x  [lindex [place_lane u_lane3 R180 [expr {$west_x + $lane_width + [um $spine]}] $south_y 1 1] 0]
set north_y [lindex [place_lane u_lane0 R0 $west_x [expr {$south_y + $lane_height + [um $channel]}] 1 -1] 1]

set die_width  [expr {$east_x + $lane_width}]
set die_height [expr {$north_y + $lane_height + $south_y}]
set die_height [expr {($die_height + $row_height - 1) / $row_height * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [to_um $die_width] [to_um $die_height]] \
    -core_area [list 0 0 [to_um $die_width] [to_um $die_height]]
source $::env(MAKE_TRACKS)

# -----------------------------------------------------------------------------
# Lane banks
# -----------------------------------------------------------------------------
# The south-east corner as drawn faces the die centre in every quadrant.
set placement {
    u_lane0 R0   west north
    u_lane1 MY   east north
    u_lane2 MX   west south
    u_lane3 R180 east south
}
foreach {name orient column row} $placement {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    lassign [place_lane $name $orient $x $y 1 1] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y} {
        error "floorplan.tcl: $name moved off the grid of u_lane2 ($placed_x $placed_y)"
    }
    [dict get $lanes $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# Rows stop a few rows short of each lane bank, which leaves the wires to its
# edge pins clear of cells.
#
# The supply rails along the die's south and north edges lie half outside
# the die, and the grid drops a via on each of them at one place only. Port
# buffers in those rows drew their current along up to 300 um of M1 and M2
# rail and read 158 mV on VSS (run 018), so the first and last rows are
# taken out.
set removed 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y == 0 || $y + [[$row getSite] getHeight] == $die_height} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed != 2} {
    error "floorplan.tcl: $removed rows at the die edges, not 2"
}
set halo 1.08
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set west_width    [to_um $west_x]
set spine_width   [to_um [expr {$east_x - $west_x - $lane_width}]]
set channel_width [to_um [expr {$north_y - $south_y - $lane_height}]]
set south_width   [to_um $south_y]
set north_width   [to_um [expr {$die_height - $north_y - $lane_height}]]

set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "%-22s %9.3f x %.3f um" "die"       [to_um $die_width] [to_um $die_height]]
puts $report [format "%-22s %9.3f x %.3f um" "lane bank" [to_um $lane_width] [to_um $lane_height]]
puts $report [format "%-22s %9.3f um" "west strip"       $west_width]
puts $report [format "%-22s %9.3f um" "spine"            $spine_width]
puts $report [format "%-22s %9.3f um" "channel"          $channel_width]
puts $report [format "%-22s %9.3f um" "south edge strip" $south_width]
puts $report [format "%-22s %9.3f um" "north edge strip" $north_width]
foreach {name orient column row} $placement {
    set inst [dict get $lanes $name]
    lassign [$inst getLocation] x y
    puts $report [format "%-22s %9.3f %9.3f  %s" $name [to_um $x] [to_um $y] [$inst getOrient]]
}
close $report

if {$channel_width > $channel} {
    error "floorplan.tcl: the channel is $channel_width um, over $channel um"
}

write_db $::env(OUT_DB)
