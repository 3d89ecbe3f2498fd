# =============================================================================
# eco.tcl  Timing repair on the routed top and a route of the changes
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/common/cut_resistance.tcl
source flow/vrf/clock_balance.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/eco_summary.rpt

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# The cells that stand are locked, so only new and resized cells move. A
# hold margin of 20 ps, for scan input paths that sign-off's extraction read
# 11 ps worse than this one, took 2,600 buffers whose route did not close.
puts "cut resistances set: [set_cut_resistances]"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
timing_summary $reports/eco_summary.rpt "routed"

set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [llength [$net getITerms]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The scan enable is left free as in the earlier stages, and the tree stays.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Lane bank clock balance on extracted wires
# -----------------------------------------------------------------------------
# The tree was balanced against the lane banks on placement estimates, and
# the routed register trees came out about 10 ps later at both corners, so
# the port registers of the top drifted past the spread target at SS. The
# middle of the SS and FF gaps is set again here, one delay buffer at a
# time, ahead of the lane branch or of both register chains.
set ::lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::lane_pins [$inst findITerm clk]
    }
}
lassign [lane_clock_pin [lane_view $::env(LIB_FILES)]] capacitance index values
set insertion_ss [list $index $values [lane_mean_offset [lane_view $::env(LIB_FILES)]]]
lassign [lane_clock_pin [lane_view $::env(FAST_LIB_FILES)]] capacitance index values
set insertion_ff [list $index $values [lane_mean_offset [lane_view $::env(FAST_LIB_FILES)]]]

proc named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "eco.tcl: no instance matches $pattern"
}

# A buffer ahead of one input pin, with its nets marked for routing
proc delay_ahead {inst pin name} {
    global delay_cell clock_moved
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    unset_dont_touch [$inst getName]
    set buffer [insert_buffer -load_pins [list [$inst getName]/$pin] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
    set_dont_touch [$inst getName]
    set_dont_touch [$buffer getName]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend clock_moved [[$iterm getNet] getName]
        }
    }
}

set clock_moved {}
set balance [open $reports/eco_clock.rpt w]
set clock_tolerance 6.0
for {set step 0} {$step < 6} {incr step} {
    foreach corner {SS FF} insertion [list $insertion_ss $insertion_ff] {
        set top   [mean_clock_arrival clk $corner]
        set lanes [lane_arrival $corner $insertion]
        set gap($corner) [expr {$top - $lanes}]
        puts $balance [format "step %d %s: top registers %.1f ps, lane bank registers %.1f ps" $step $corner $top $lanes]
    }
    foreach corner {SS FF} {
        set means [dict map {region times} [region_arrivals $corner] {format %.1f [mean $times]}]
        puts $balance "step $step $corner: region means $means"
    }
    set middle [expr {($gap(SS) + $gap(FF)) / 2}]
    if {$middle > $clock_tolerance} {
        delay_ahead [named {^clock_lanes[0-9]*$}] A clock_lane_delay
    } elseif {$middle < -$clock_tolerance} {
        foreach chain {{^clock_register_delay[0-9]*$} {^clock_west_tap[0-9]*$}} {
            delay_ahead [named $chain] A clock_register_delay
        }
    } else {
        break
    }
}
puts $balance "delay buffers added: [expr {$step}]"
close $balance

unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before $name]
            || [dict get $before $name] != [llength [$net getITerms]])} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
foreach name [lsort -unique $clock_moved] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco.tcl: $touched nets routed again"
global_route -end_incremental
# The router can stop a call early where the count no longer falls, and a
# further call goes on from its wires, so it is called until it closes.
for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations 0
    if {[file exists $reports/eco_drc.rpt]} {
        set channel [open $reports/eco_drc.rpt]
        set violations [regexp -all {violation type} [read $channel]]
        close $channel
    }
    if {!$violations} {
        break
    }
}
set report [open $reports/route.rpt a]
puts $report "router violations after the ECO: $violations"
close $report

# Written ahead of extraction, which drops the router's patches
write_db $::env(OUT_DB)

set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
timing_summary $reports/eco_summary.rpt "after the repair"
timing_paths $reports/eco
