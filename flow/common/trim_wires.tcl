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

# Pins of each net, to find the nets that a trim changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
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
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    return $touched
}
