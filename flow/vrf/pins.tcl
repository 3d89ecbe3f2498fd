# =============================================================================
# pins.tcl  Top pins by edge, opposite their lane bank pins
# =============================================================================

source flow/common/open.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

proc to_um {value} { expr {$value / double($::dbu)} }

proc track_pattern {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    return [$grid getGridPattern$axis 0]
}

# The iterm of a lane bank on a net, or nothing
proc lane_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}

# Pins spread along a stretch of an edge, every step-th track at least
proc place_stretch {names edge layer from to {least 2}} {
    set axis [expr {$edge in {north south} ? "X" : "Y"}]
    lassign [track_pattern $layer $axis] origin count pitch
    set first  [expr {($from - $origin + $pitch - 1) / $pitch}]
    set tracks [expr {($to - $origin) / $pitch - $first}]
    set step   [expr {$tracks / max(1, [llength $names])}]
    if {$step < $least} {
        error "pins.tcl: [llength $names] pins do not fit the $edge edge on $layer from [to_um $from] to [to_um $to] um"
    }
    set index 0
    foreach name $names {
        set along [expr {$origin + ($first + $index * $step + $step / 2) * $pitch}]
        switch $edge {
            north { set location [list [to_um $along] [to_um $::height]] }
            south { set location [list [to_um $along] 0] }
            west  { set location [list 0 [to_um $along]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# -----------------------------------------------------------------------------
# Sides
# -----------------------------------------------------------------------------
# The west edge takes the scheduler, APB, clocks, resets, scan controls and
# the top's own chains (scan_in and scan_out 32 to 36). The fill bus enters
# at the south end of the spine and leaves at its north end. Every other
# port goes straight to a lane bank pin and is placed opposite it.
set core_ports {
    clk rst_n scan_en scan_mode
    sched_rd_valid* sched_rd_reg* sched_rd_stall* sched_shuf_dest* sched_shuf_dwsel* sched_shuf_bytesel*
}
set apb_ports {
    pclk presetn scan_in?3[2-6]? scan_out?3[2-6]? apb_*
}
set west_ports [concat $core_ports $apb_ports]

proc ranked {name patterns} {
    set rank 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return $rank
        }
        incr rank
    }
    return -1
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

set west      {}
set fill_in   {}
set fill_out  {}
set opposite  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rank [ranked $name $west_ports]
    if {$rank >= 0} {
        lappend west [list $rank [bit_index $name] $name]
    } elseif {[string match fill_in* $name]} {
        lappend fill_in [list [bit_index $name] $name]
    } elseif {[string match fill_out* $name]} {
        lappend fill_out [list [bit_index $name] $name]
    } else {
        set iterm [lane_iterm [$bterm getNet]]
        if {$iterm eq ""} {
            error "pins.tcl: $name reaches no lane bank pin"
        }
        lappend opposite [list $name $iterm]
    }
}

# -----------------------------------------------------------------------------
# North and south: opposite the lane bank pins
# -----------------------------------------------------------------------------
set centre_y [expr {$height / 2}]
lassign [track_pattern M5 X] origin count pitch
set counts {north 0 south 0}
foreach item $opposite {
    lassign $item name iterm
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set x   [expr {$origin + round(($x - $origin) / double($pitch)) * $pitch}]
    if {[$box yMin] > $centre_y} {
        set edge north
        set y $height
    } else {
        set edge south
        set y 0
    }
    place_pin -pin_name $name -layer M5 -location [list [to_um $x] [to_um $y]] -force_to_die_boundary
    dict incr counts $edge
}

# -----------------------------------------------------------------------------
# Fill bus across the spine
# -----------------------------------------------------------------------------
# Each bit enters and leaves at the same x, so its two stages line up along
# the spine. Even bits take M5 and odd bits M7, to keep two tracks between
# pins of a layer.
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane_boxes [$inst getName] [$inst getBBox]
    }
}
set spine_from [[dict get $lane_boxes u_lane0] xMax]
set spine_to   [[dict get $lane_boxes u_lane1] xMin]

foreach {edge ports} [list south $fill_in north $fill_out] {
    set bits [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]
    set even {}
    set odd  {}
    foreach name $bits {
        if {[bit_index $name] % 2 == 0} {
            lappend even $name
        } else {
            lappend odd $name
        }
    }
    place_stretch $even $edge M5 $spine_from $spine_to
    place_stretch $odd  $edge M7 $spine_from $spine_to
    dict incr counts $edge [llength $bits]
}

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------
# The core clock, its reset and the scheduler start at the channel centre,
# where the clock and the broadcast run east, and go north from there. APB,
# its clock and reset and the top's chains go south from the same point.
set channel_mid [expr {([[dict get $lane_boxes u_lane2] yMax] + [[dict get $lane_boxes u_lane0] yMin]) / 2}]
set core_side {}
set apb_side  {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
    lassign $item rank index name
    if {$rank < [llength $core_ports]} {
        lappend core_side $name
    } else {
        lappend apb_side $name
    }
}
lassign [track_pattern M4 Y] origin count pitch
set step [expr {2 * $pitch}]
set core_end [expr {$channel_mid + ([llength $core_side] + 1) * $step}]
set apb_end  [expr {$channel_mid - ([llength $apb_side] + 2) * $step}]
place_stretch $core_side west M4 $channel_mid $core_end
place_stretch [lreverse $apb_side] west M4 $apb_end [expr {$channel_mid - $step}]
dict set counts west [llength $west]

# -----------------------------------------------------------------------------
# Check and report
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "pins.tcl: port [$bterm getName] has no pin"
    }
}

set report [open $::env(REPORTS_DIR)/pins.rpt w]
dict for {edge count} $counts {
    puts $report [format "%-8s %6d pins" $edge $count]
}
close $report

write_db $::env(OUT_DB)
