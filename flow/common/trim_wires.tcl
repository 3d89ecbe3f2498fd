# ============================================================================
# trim_wires.tcl  Hold buffer count and wires of changed nets
# ============================================================================

proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Pins of each net with their cells and places, to find the nets that an
# edit changed, a cell moved or a cell sized
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        string cat [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]
}

proc pin_lists {} {
    set lists {}
    foreach net [[ord::get_db_block] getNets] {
        dict set lists [$net getName] [net_pins $net]
    }
    return $lists
}

# Nets whose pins changed lose their wires
proc unroute_changes {before} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
        }
    }
    return $touched
}

# Incremental routes closed by calling the router again, up to four times,
# since each call leaves fewer violations. The session routes the changed
# nets alone: with rounds against overflow it also tore up the wires of
# hundreds of untouched nets around the spine, whose detailed routing then
# started from 32,000 violations.
proc route_to_close {drc_file} {
    global_route -end_incremental -congestion_iterations 0
    for {set call 0} {$call < 4} {incr call} {
        detailed_route -output_drc $drc_file -verbose 1
        set violations 0
        if {[file exists $drc_file]} {
            set channel [open $drc_file]
            set violations [regexp -all {violation type} [read $channel]]
            close $channel
        }
        if {!$violations} {
            return
        }
    }
    error "$violations router violations left, see $drc_file"
}
