# ============================================================================
# hold_trim.tcl  Removal of hold buffers that no check needs
# ============================================================================
# A hold buffer goes where the worst hold path through its output, less the
# buffer's own step from input to output on that path, keeps the margin at
# each corner. The step holds the wire behind the buffer, so that wire
# counts as removed too. A net that a removal joins loses its extracted wire
# until it is routed again, which reads its loads earlier, so later
# decisions err towards keeping.

# A path that starts at an input port is judged against a floor that is
# higher by the port allowance: the flow's timer reads the port budgets'
# reference pins otherwise than sign-off does (run 032).
proc port_started {path} {
    expr {[get_property [$path startpoint] is_port] ? 1 : 0}
}

# Room left at one corner on the worst hold path through a buffer once its
# own step from input to output is taken out, less the port allowance
proc hold_room {name corner port_extra} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    set path [lindex $paths 0]
    set input ""
    set output ""
    foreach point [$path points] {
        set pin [get_full_name [$point pin]]
        if {$pin eq "$name/A"} {
            set input [$point arrival]
        } elseif {$pin eq "$name/Y"} {
            set output [$point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "hold_trim.tcl: the worst path through $name/Y misses its pins"
    }
    expr {[sta::time_sta_ui [$path slack]] - [sta::time_sta_ui [expr {$output - $input}]]
          - [port_started $path] * $port_extra}
}

proc trim_hold_buffers {hold_margin port_extra {corners {FF SS}} {pattern {^hold[0-9]+$}}} {
    set block [ord::get_db_block]
    set ranked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp $pattern $name] && ![$inst isDoNotTouch]} {
            lappend ranked [list $name [get_property [get_pins $name/Y] slack_min]]
        }
    }

    # Most surplus first
    set removed {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set name [lindex $entry 0]
        set keep 0
        foreach corner $corners {
            if {[hold_room $name $corner $port_extra] < $hold_margin} {
                set keep 1
                break
            }
        }
        if {$keep} {
            continue
        }
        remove_buffers [get_cells $name]
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }
    return $removed
}

# Endpoints below the floor
# Each gets one of the kit's hold buffers in front of its pin, the smallest
# whose delay at FF covers the shortfall, and the longest where none does;
# the next pass sees what is left. The delays are the cells' own at a light
# load (Liberty, FF, LVT).
proc mend_hold_endpoints {floor port_extra {passes 3}} {
    set cells {
        HB1xp67_ASAP7_75t_L  9
        HB2xp67_ASAP7_75t_L 14
        HB3xp67_ASAP7_75t_L 20
        HB4xp67_ASAP7_75t_L 27
    }
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max [expr {$floor + $port_extra}]] {
            set short [expr {$floor + [port_started $path] * $port_extra - [sta::time_sta_ui [$path slack]]}]
            if {$short > 0} {
                lappend ends [list [get_full_name [$path pin]] $short]
            }
        }
        if {![llength $ends]} {
            break
        }
        foreach end $ends {
            lassign $end pin need
            set chosen ""
            foreach {cell delay} $cells {
                set chosen $cell
                if {$delay >= $need} {
                    break
                }
            }
            while {[$block findInst hold_mend$added] ne "NULL"} {
                incr added
            }
            insert_buffer -load_pins [list $pin] -buffer_cell $chosen \
                -buffer_name hold_mend$added -net_name hold_mend$added
            incr added
        }
    }
    return $added
}

# Input port buffers as delay cells
# Where a port buffer drives one load and its path needs more hold delay
# than the swap gives, the buffer becomes the kit's largest hold buffer,
# which saves a hold buffer behind it. Setup must keep the room given,
# since the swap slows the path at SS too.
proc slow_port_buffers {cell gain hold_margin setup_room {pattern {^port_buffer_}}} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "hold_trim.tcl: no cell $cell"
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} {
            continue
        }
        set pin [get_pins $name/Y]
        if {[get_property $pin slack_min] > $hold_margin - $gain || [get_property $pin slack_max] < $setup_room} {
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        incr swapped
    }
    return $swapped
}
