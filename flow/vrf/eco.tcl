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
# balance is set again here on extracted wires, one delay buffer at a time.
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
set lane_registers [expr {4 * [lane_register_count [lane_view $::env(LIB_FILES)]]}]

# Port registers of the top: those behind its ports and those that face a
# lane bank pin, as the spread target counts them
set controls {clk pclk rst_n presetn scan_en scan_mode}
proc clocked_registers {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]
                && ![get_property $cell is_clock_gate] && ![regexp {^u_lane[0-3]$} [get_full_name $cell]]} {
            dict set found "[get_full_name $cell]/CLK" 1
        }
    }
    return $found
}
set inputs  [lmap port [all_inputs] {expr {[get_name $port] in $controls ? [continue] : $port}}]
set facing_in  {}
set facing_out {}
foreach pin [get_pins -filter "name != clk" u_lane*/*] {
    if {[regsub {\[.*} [get_name $pin] {}] in $controls} {
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        lappend facing_in $pin
    } else {
        lappend facing_out $pin
    }
}
set port_clocks [dict keys [dict merge \
    [clocked_registers [get_fanout -from $inputs -endpoints_only]] \
    [clocked_registers [get_fanin -to [all_outputs] -startpoints_only]] \
    [clocked_registers [get_fanout -from $facing_out -endpoints_only]] \
    [clocked_registers [get_fanin -to $facing_in -startpoints_only]]]]
puts $balance "port registers of the top: [llength $port_clocks]"

# Top port registers at one corner against the mean over every register of
# the clock, the lane banks' included, each with whether it lies in the west
# strip, and the west strip's share of every register
proc top_deviation {corner insertion} {
    global lane_registers port_clocks
    set regions [region_arrivals $corner]
    set times [concat {*}[dict values $regions]]
    set lanes [lane_arrival $corner $insertion]
    set count [expr {[llength $times] + $lane_registers}]
    set all [expr {([tcl::mathop::+ {*}$times] + $lane_registers * $lanes) / $count}]
    set west_share [expr {[llength [dict get $regions west]] / double($count)}]
    # Registers of pclk give no arrival of clk and are left out.
    set found {}
    foreach pin $port_clocks {
        if {![catch {clock_arrival $pin $corner} time]} {
            set group [[[ord::get_db_block] findInst [regsub {/CLK$} $pin {}]] getGroup]
            lappend found [list [expr {$time - $all}] [expr {$group ne "NULL" && [$group getName] eq "west"}] \
                [regsub {/CLK$} $pin {}]]
        }
    }
    list $found $west_share
}

# Each move is one delay buffer: ahead of the lane branch, which moves the
# top's registers early against the mean by the lane banks' share of one
# buffer delay; ahead of both register chains, which moves them late by as
# much; ahead of the west strip's tap alone, whose registers the routed
# wires put earlier than the estimates did; or ahead of the driver of the
# clock leaf of the earliest port register, which moves that leaf alone.
# The leaf move serves where a few registers on one leaf set the spread:
# the top's tree comes out earlier against the lane banks at FF than at SS,
# so no move of a whole region can mend both corners (run 030). Moves are
# made while they lower the largest deviation at SS and FF; the buffer
# delay is that of a register delay stage.
set share [expr {$lane_registers / double($lane_registers + [llength [concat {*}[dict values [region_arrivals SS]]]])}]
set stage ""
foreach inst [$block getInsts] {
    if {[regexp {^clock_register_delay[0-9]*$} [$inst getName]]
            && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
        set stage $inst
        break
    }
}
if {$stage eq ""} {
    error "eco.tcl: no register delay stage drives a single load"
}
# Shift of one port register against the mean for one move at one corner
proc move_shift {move west leaf delay west_share leaf_share} {
    global share
    switch $move {
        none      { return 0.0 }
        lanes     { return [expr {-$share * $delay}] }
        registers { return [expr {$share * $delay}] }
        west      { return [expr {($west ? $delay : 0.0) - $west_share * $delay}] }
        leaf      { return [expr {($leaf ? $delay : 0.0) - $leaf_share * $delay}] }
    }
}

# The clock leaf of the earliest port register at either corner: the net
# on its clock pin, the instances that net clocks, and its driver
proc earliest_leaf {deviations} {
    set earliest {}
    foreach found $deviations {
        foreach entry $found {
            lassign $entry deviation west inst
            if {$earliest eq {} || $deviation < [lindex $earliest 0]} {
                set earliest [list $deviation $inst]
            }
        }
    }
    set net [[[[ord::get_db_block] findInst [lindex $earliest 1]] findITerm CLK] getNet]
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            # The database escapes brackets in names, the timer does not.
            dict set members [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco.tcl: the clock leaf [$net getName] has no driver"
    }
    list $members [$driver getInst] [dict size $members]
}

# Each step looks two moves ahead, since a west strip move can make room
# for a lane branch move that alone would overshoot, and makes the first
# move of the best pair.
set moves {none lanes registers west leaf}
for {set step 0} {$step < 8} {incr step} {
    set cost {}
    foreach first $moves {
        foreach second $moves {
            dict set cost [list $first $second] 0.0
        }
    }
    set measured {}
    foreach corner {SS FF} insertion [list $insertion_ss $insertion_ff] {
        dict set measured $corner [top_deviation $corner $insertion]
    }
    lassign [earliest_leaf [lmap corner {SS FF} {lindex [dict get $measured $corner] 0}]] \
        leaf_members leaf_driver leaf_count
    foreach corner {SS FF} {
        set sorted [lsort -real -index 0 [lindex [dict get $measured $corner] 0]]
        puts $balance [format "step %d %s: earliest %s, latest %s" $step $corner \
            [join [lmap entry [lrange $sorted 0 2] {format "%s %+.1f" [lindex $entry 2] [lindex $entry 0]}] ", "] \
            [join [lmap entry [lrange $sorted end-2 end] {format "%s %+.1f" [lindex $entry 2] [lindex $entry 0]}] ", "]]
    }
    puts $balance "step $step: leaf of the earliest port register: [$leaf_driver getName], $leaf_count clock pins"
    foreach corner {SS FF} {
        lassign [dict get $measured $corner] found west_share
        set leaf_share [expr {$leaf_count * $share / double($lane_registers)}]
        set delay [expr {[clock_arrival "[$stage getName]/Y" $corner] - [clock_arrival "[$stage getName]/A" $corner]}]
        dict for {pair value} $cost {
            lassign $pair first second
            set worst 0.0
            foreach entry $found {
                lassign $entry deviation west inst
                set leaf [dict exists $leaf_members [string map {\\ {}} $inst]]
                set moved [expr {$deviation + [move_shift $first $west $leaf $delay $west_share $leaf_share]
                                 + [move_shift $second $west $leaf $delay $west_share $leaf_share]}]
                set worst [expr {max($worst, abs($moved))}]
            }
            dict set cost $pair [expr {max($value, $worst)}]
        }
        set deviations [lmap entry $found {lindex $entry 0}]
        set west_deviations [lmap entry $found {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
        if {![llength $west_deviations]} {
            error "eco.tcl: no port register of the top lies in the west strip"
        }
        puts $balance [format "step %d %s: top registers %.1f to %+.1f ps from the mean, west strip %.1f to %+.1f ps, one stage %.1f ps" \
            $step $corner [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations] \
            [tcl::mathfunc::min {*}$west_deviations] [tcl::mathfunc::max {*}$west_deviations] $delay]
    }
    set best {none none}
    dict for {pair value} $cost {
        if {$value < [dict get $cost $best] - 0.5} {
            set best $pair
        }
    }
    if {[lindex $best 0] eq "none"} {
        set best [list [lindex $best 1] none]
    }
    puts $balance "step $step: largest deviation now [format %.1f [dict get $cost {none none}]],\
        best pair $best at [format %.1f [dict get $cost $best]]"
    switch [lindex $best 0] {
        none {
            break
        }
        lanes {
            delay_ahead [named {^clock_lanes[0-9]*$}] A clock_lane_delay
        }
        registers {
            foreach chain {{^clock_register_delay[0-9]*$} {^clock_west_tap[0-9]*$}} {
                delay_ahead [named $chain] A clock_register_delay
            }
        }
        west {
            delay_ahead [named {^clock_west_tap[0-9]*$}] A clock_west_delay
        }
        leaf {
            set pin [expr {[$leaf_driver findITerm A] ne "NULL" ? "A" : "CLK"}]
            puts $balance "step $step: leaf of [$leaf_driver getName] delayed, $leaf_count clock pins"
            delay_ahead $leaf_driver $pin clock_leaf_delay
        }
    }
}
puts $balance "delay buffers added: $step moves"
close $balance

unset_case_analysis [get_ports scan_en]
foreach {pattern group} $lane_input_setups {
    lane_input_setup_budget $pattern [dict get $grade_budget $group] $grade_period $lane_setup_uncertainty $insertion_ss
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$::env(HOLD_REPAIR)} {
    foreach {pattern budget} $lane_output_holds {
        lane_output_budget $pattern $budget \
            [expr {$lane_hold_uncertainty - max(0, $top_side_hold_margin - $eco_hold_margin)}] [list $insertion_ss $insertion_ff] \
            $lane_output_extra
    }
    foreach {pattern budget} $lane_input_holds {
        lane_input_budget $pattern $budget $lane_hold_uncertainty [list $insertion_ss $insertion_ff]
    }
    set hold_cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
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
