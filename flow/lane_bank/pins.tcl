# ============================================================================
# pins.tcl  Lane bank pins by edge, as drawn
# ============================================================================

source flow/common/open.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Bits of a port, least significant first
proc bits {port} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" $name -> index]} {
            lappend names [list $index $name]
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port $port"
    }
    return [lmap item [lsort -integer -index 0 $names] {lindex $item 1}]
}

# Bits [44s+43:44s] of a 128-bit slice of a port
proc slice_bits {port slice {offset 0}} {
    set all [bits $port]
    set low [expr {$offset + 44 * $slice}]
    set high [expr {min($low + 43, $offset + 127)}]
    return [lrange $all $low $high]
}

# Pins spread over a stretch of an edge, on every step-th track at least
proc place_row {names edge layer from to pitch offset} {
    set tracks [expr {int(floor(($to - $from) / $pitch))}]
    set count  [llength $names]
    set step   [expr {double($tracks) / $count}]
    if {$step < 2} {
        error "pins.tcl: $count pins do not fit $edge from $from to $to um"
    }
    set first [expr {int(ceil(($from - $offset) / $pitch))}]
    set index 0
    foreach name $names {
        set along [expr {$offset + ($first + int(floor(($index + 0.5) * $step))) * $pitch}]
        switch $edge {
            north { set location [list $along $::height] }
            south { set location [list $along 0] }
            east  { set location [list $::width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# North edge: execution interface and scan ports
# ----------------------------------------------------------------------------
# Data bits are grouped by macro slice, west to east, above the slice
# clusters, so the crossbar and the writer ports of a slice stay above its
# macros. Controls follow at the east end, and each chain's scan ports sit
# over its stretch of the block.
set north {}
for {set slice 0} {$slice < 3} {incr slice} {
    for {set operand 0} {$operand < 6} {incr operand} {
        lappend north {*}[slice_bits opnd_data $slice [expr {128 * $operand}]]
    }
    foreach port {st_data wb_fma0_data wb_fma1_data ld_data} {
        lappend north {*}[slice_bits $port $slice]
    }
}
foreach port {opnd_valid st_valid wb_fma0_valid wb_fma0_reg wb_fma1_valid wb_fma1_reg ld_valid ld_reg} {
    lappend north {*}[bits $port]
}

set scan_in  [bits scan_in]
set scan_out [bits scan_out]
set chains   [llength $scan_in]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {int(round(($chain + 0.5) * [llength $north] / $chains))}]
    set north [linsert $north $at [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

set corner 1.0
place_row $north north M5 $corner [expr {$width - $corner}] 0.048 0.012

# ----------------------------------------------------------------------------
# South edge: scheduler, configuration, reports, clock and reset
# ----------------------------------------------------------------------------
# These pins sit at the east end, the corner that faces the die centre in
# every placement, with the clock nearest the corner. They are spread over
# 50 um: packed into 30 um they crowded the channel near the spine, which
# held most of the top's global-route overflow (Implementation Plan,
# section 2.3).
set south {}
foreach port {sched_shuf_bytesel sched_shuf_dwsel sched_shuf_dest sched_reg sched_valid
              cfg_arb_prio cfg_inj_mask cfg_inj_writer cfg_inj_seq cfg_inj_arm
              inj_seq inj_done err_wc err_elem err_reg err_count nfull
              scan_en rst_n clk} {
    lappend south {*}[bits $port]
}
set south_length 50.0
place_row $south south M5 [expr {$width - $corner - $south_length}] [expr {$width - $corner}] 0.048 0.012

# ----------------------------------------------------------------------------
# East edge: permute output and write port
# ----------------------------------------------------------------------------
# Near the south end, which faces the spine centre in every placement, over
# 50 um for the same reason: packed into 30 um, the top's permute wires
# detoured round the crowded inner corner and missed the slew limit.
set east {}
foreach port {perm_out_valid perm_out_dest perm_out_dwsel perm_out_data
              perm_wr_valid perm_wr_reg perm_wr_data} {
    lappend east {*}[bits $port]
}
set east_length 50.0
place_row $east east M4 $corner [expr {$corner + $east_length}] 0.048 0.012

# Every port has a pin
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        error "pins.tcl: port [$bterm getName] has no pin"
    }
}

write_db $::env(OUT_DB)
