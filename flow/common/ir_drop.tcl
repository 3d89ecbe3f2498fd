# ============================================================================
# ir_drop.tcl  Static supply drop from given instance powers
# ============================================================================

set_thread_count $::env(THREADS)
set out    $::env(OUT_DIR)
set supply $::env(SUPPLY_VOLTS)

# ----------------------------------------------------------------------------
# Design and units
# ----------------------------------------------------------------------------
# The platform's layer values are in kilohms. Without a Liberty file the
# session takes them as ohms and the drop comes out a thousand times too
# small, so the unit is checked before anything is analyzed.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
set ohms [sta::unit_scale resistance]
if {$ohms != 1000.0} {
    error "ir_drop.tcl: resistance unit of the session is $ohms ohm, not 1 kohm"
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. They take 0.01 kohm/um, which
# is 0.4 ohm a square at their 0.04 um default width and a little above the
# extraction rules' 8.4e-3 and 8.9e-3, so the drop errs high.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# One line an instance: name and watts, tab separated. The database escapes
# brackets in names and the power file does not.
set powers [dict create]
set channel [open $::env(POWER_FILE)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        error "ir_drop.tcl: $::env(POWER_FILE) line $number unparsed: $line"
    }
    dict set powers {*}$fields
}
close $channel

set total   0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} {
        lappend missing $name
        continue
    }
    set watts [dict get $powers $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    dict unset powers $name
}
if {[llength $missing]} {
    error "ir_drop.tcl: [llength $missing] instances have no power, first [lrange $missing 0 4]"
}
if {[dict size $powers]} {
    error "ir_drop.tcl: [dict size $powers] powers name no instance, first [lrange [dict keys $powers] 0 4]"
}
puts [format "instance power: %.3f mW over %d instances" [expr {1000 * $total}] [llength [$block getInsts]]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# One line a point: net, layer and x, y in microns. The analysis feeds the
# top layer of a net, so a point must lie on a strap of that layer. Each
# point feeds a square as wide as the strap under it, which reads up to
# 0.09 points of drop less than a 0.1 um square at the top (run 021).
set points [dict create]
set channel [open $::env(SOURCE_FILE)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        error "ir_drop.tcl: $::env(SOURCE_FILE) line $number unparsed: $line"
    }
    dict lappend points [lindex $line 0] [lrange $line 1 end]
}
close $channel

# ----------------------------------------------------------------------------
# Placed blocks
# ----------------------------------------------------------------------------
# Origin and orientation of each block or macro, for joining a block's own
# network to this level's
set placements [open $out/blocks.tsv w]
puts $placements [join {instance cell orient x y} \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set origin [odb::Rect]
    $origin init 0 0 0 0
    [$inst getTransform] apply $origin
    puts $placements [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [$inst getOrient] [$origin xMin] [$origin yMin]] \t]
}
close $placements

# ----------------------------------------------------------------------------
# Drop of each rail
# ----------------------------------------------------------------------------
set results [open $out/ir_drop.tsv w]
puts $results [join {net power_mw sources worst_mv worst_pct kind instance layer x_um y_um dbu} \t]

foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        error "ir_drop.tcl: no feed points for $net"
    }
    # Feed points on the net's straps
    set straps {}
    set top_level 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            lappend straps [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set vsrc $out/feed_$net.vsrc
    set channel [open $vsrc w]
    set level_volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set unmatched {}
    foreach point [dict get $points $net] {
        lassign $point layer x y
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] != $top_level} {
            error "ir_drop.tcl: $net is fed on $layer, but its top layer is level $top_level"
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach strap $straps {
            lassign $strap strap_layer x0 y0 x1 y1
            if {$strap_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set width [expr {max($width, min($x1 - $x0, $y1 - $y0))}]
            }
        }
        if {$width == 0} {
            lappend unmatched "$layer ($x, $y)"
            continue
        }
        puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y [expr {$width / double($dbu)}] $level_volts]
    }
    close $channel
    if {[llength $unmatched]} {
        error "ir_drop.tcl: [llength $unmatched] of [llength [dict get $points $net]] $net feed points lie on no $net strap, first [lrange $unmatched 0 2]"
    }

    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/ir_$net.csv -error_file $out/grid_$net.rpt
    write_pg_spice -net $net -vsrc $vsrc $out/grid_$net.sp

    # Worst pin of the net
    set channel [open $out/ir_$net.csv]
    set header [gets $channel]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir_drop.tcl: unexpected header in $out/ir_$net.csv: $header"
    }
    set worst -1.0
    set pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign $fields instance terminal layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            error "ir_drop.tcl: $out/ir_$net.csv unparsed: $line"
        }
        incr pins
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $layer $x $y]
        }
    }
    close $channel
    if {$pins == 0} {
        error "ir_drop.tcl: $out/ir_$net.csv holds no pin"
    }

    # The voltage file gives a block or macro one row, the worst node of
    # its pins, placed at the centre of those pins.
    set kind cell
    set inst [$block findInst [lindex $place 0]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set kind block
        set pin_layers {}
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        lset place 1 [join [lsort -unique $pin_layers] +]
    }
    lset place 0 [string map {\\ {}} [lindex $place 0]]

    set feeds [llength [dict get $points $net]]
    puts [format "supply drop %s: %.3f mV (%.3f%%) at %s %s, %d pins, %d feed points" \
        $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $kind $place $pins $feeds]
    puts $results [join [list $net [format %.4f [expr {1000 * $total}]] $feeds \
        [format %.4f [expr {1000 * $worst}]] [format %.4f [expr {100 * $worst / $supply}]] $kind {*}$place $dbu] \t]
}
close $results
