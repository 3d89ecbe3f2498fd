# ============================================================================
# port_buffers.tcl  Keep every input port behind its own buffer
# ============================================================================
# Timing repair rebuilds cones of logic and may take an input straight from
# the port net, beside or in place of the port's buffer (run 018:
# cfg_arb_prio[1] of the lane bank fed twelve gates directly after its
# buffer was rebuilt away). restore_port_buffers moves every load of an
# input port's net other than a buffer onto the output of the port's first
# buffer, which carries the same value, or puts a new buffer between the
# port and its logic where none is left, held from later repair. It returns
# how many loads it moved and buffers it added.

proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set moved 0
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set buffer "NULL"
        set others {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                if {$buffer eq "NULL"} {
                    set buffer $inst
                }
            } else {
                lappend others $iterm
            }
        }
        if {![llength $others]} {
            continue
        }
        if {$buffer eq "NULL"} {
            set name [string map {[ _ ] {}} [$bterm getName]]
            set new [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -buffer_name port_buffer_${name}_kept -net_name port_${name}_kept]
            $new setDoNotTouch 1
            incr added
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $output
            incr moved
        }
    }
    return "$moved loads moved and $added buffers added"
}
