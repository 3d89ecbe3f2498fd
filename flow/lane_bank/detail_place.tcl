# ============================================================================
# detail_place.tcl  Port buffers, repair, legal placement, placed views
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl

# Chains in place
global_placement -timing_driven -incremental -density $place_density

# Port buffers
# Every port that meets logic gets a buffer of its own, the clock aside.
# The names keep no brackets, which the parasitics of sign-off could not
# match to the pins.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set added 0
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }

    # An input must meet buffers alone, an output be driven by one
    set bare 0
    foreach iterm [$net getITerms] {
        set buffer [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
        if {[$bterm getIoType] eq "INPUT" && !$buffer} {
            set bare 1
        }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
            set bare 1
        }
    }
    if {$bare} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
            -buffer_name port_buffer_$name -net_name port_$name]
        lappend port_buffers [$buffer getName]
        incr added
    }
}
puts "detail_place.tcl: $added ports buffered"

# Timing repair would take the buffers out again on the tight input paths
foreach name $port_buffers {
    [$block findInst $name] setDoNotTouch 1
}

# Slew, load and fan-out, with the scan enable tree
repair_design

# Legal placement
detailed_placement
check_placement -verbose

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
