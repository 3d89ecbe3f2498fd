# ============================================================================
# scan_order.tcl  Scan chains reordered by clock leaf
# ============================================================================
# Neighbours on a chain that hang on different clock gates share only the
# top of the tree, so the derates of the rest of both branches count against
# the shift path's hold. Behind the tree each chain keeps its flops, its
# ports and the serpentine that stitching gave it, but takes the flops of
# one clock gate, and within it of one clock leaf, one after another.

# Net that drives a clock pin, and the clock gate above it
proc clock_leaf {inst} {
    [$inst findITerm CLK] getNet
}

proc clock_gate_above {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [$net getName]
        }
        set net $input
    }
    return [$net getName]
}

# The scan input pin that a net feeds, directly or through buffers that
# repair put on the link
proc scan_load {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {$depth < 4 && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
                  && ![regexp {^port_buffer_} [[$iterm getInst] getName]]} {
            set through [scan_load [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
            if {$through ne ""} {
                lappend found $through
                lappend ::scan_link_cells [[$iterm getInst] getName]
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan_order.tcl: [$net getName] feeds [llength $found] scan inputs"
    }
    lindex $found 0
}

# The load on a net that leads to a scan output port, through buffers and
# inverters
proc scan_output {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            return $bterm
        }
    }
    if {$depth >= 4} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            if {[scan_output [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

# Buffers and inverters of the old links left driving nothing
proc drop_idle_buffers {} {
    set block [ord::get_db_block]
    set dropped 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $::scan_link_cells] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr dropped
                set again 1
            }
        }
    }
    return $dropped
}

proc order_chains_by_clock {} {
    set block [ord::get_db_block]
    set ::scan_link_cells {}
    set chains 0
    set links 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        # Walk from the port, through its buffer, to the last flop
        set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
        set head [scan_load $net]
        if {$head eq ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set head [scan_load $net]
        }
        if {$head eq ""} {
            error "scan_order.tcl: scan_in\[$chains\] reaches no scan input"
        }
        set head_net $net
        set flops {}
        set iterm $head
        while {$iterm ne ""} {
            set inst [$iterm getInst]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
            set iterm [scan_load $net]
        }
        set tail_net $net

        # The last flop stays last, since the buffers between it and the scan
        # output may drive its function too.
        if {[scan_output $tail_net] eq ""} {
            error "scan_order.tcl: chain $chains ends on no scan output"
        }

        # New order: clock gates, then leaves, by their mean place on the old
        # serpentine, and the old order within a leaf
        set index 0
        set places {}
        foreach inst $flops {
            set leaf [clock_leaf $inst]
            set gate [clock_gate_above $leaf]
            dict lappend gate_places $gate $index
            dict lappend leaf_places [$leaf getName] $index
            lappend places [list $inst $gate [$leaf getName] $index]
            incr index
        }
        set keyed {}
        foreach entry $places {
            lassign $entry inst gate leaf index
            set gate_mean [expr {[tcl::mathop::+ {*}[dict get $gate_places $gate]] / double([llength [dict get $gate_places $gate]])}]
            set leaf_mean [expr {[tcl::mathop::+ {*}[dict get $leaf_places $leaf]] / double([llength [dict get $leaf_places $leaf]])}]
            lappend keyed [list $inst $gate_mean $gate $leaf_mean $leaf $index]
        }
        unset gate_places leaf_places
        set order [lsort -integer -index 5 [lrange $keyed 0 end-1]]
        set order [lsort -index 4 $order]
        set order [lsort -real -index 3 $order]
        set order [lsort -index 2 $order]
        set order [lsort -real -index 1 $order]
        lappend order [lindex $keyed end]

        # Stitch again
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        set net $head_net
        set previous ""
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            if {$previous ne "" && [[clock_leaf $previous] getName] ne [[clock_leaf $inst] getName]} {
                incr links
            }
            set net [[$inst findITerm QN] getNet]
            set previous $inst
        }
        incr chains
    }
    return "$chains chains, $links links between clock leaves, [drop_idle_buffers] idle buffers removed"
}
