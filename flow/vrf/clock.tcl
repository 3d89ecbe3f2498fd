# =============================================================================
# clock.tcl  Clock trunk, trees, lane bank branch and timing repair
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/vrf/clock_balance.tcl
source flow/common/hold_trim.tcl
source flow/common/spares.tcl

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(REPORTS_DIR)
file delete $reports/clock_summary.rpt

proc to_um {value} { expr {$value / double($::dbu)} }

set lane {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane [$inst getName] $inst
    }
}
set spine_from [to_um [[[dict get $lane u_lane0] getBBox] xMax]]
set spine_to   [to_um [[[dict get $lane u_lane1] getBBox] xMin]]
set channel_lo [to_um [[[dict get $lane u_lane2] getBBox] yMax]]
set channel_hi [to_um [[[dict get $lane u_lane0] getBBox] yMin]]
set west_edge  [to_um [[[dict get $lane u_lane0] getBBox] xMin]]
set centre_x   [expr {($spine_from + $spine_to) / 2}]
set centre_y   [expr {($channel_lo + $channel_hi) / 2}]

# -----------------------------------------------------------------------------
# Lane bank view
# -----------------------------------------------------------------------------
lassign [lane_clock_pin [lane_view $::env(LIB_FILES)]] pin_capacitance index values
set insertion_ss [list $index $values [lane_mean_offset [lane_view $::env(LIB_FILES)]]]
lassign [lane_clock_pin [lane_view $::env(FAST_LIB_FILES)]] capacitance index values
set insertion_ff [list $index $values [lane_mean_offset [lane_view $::env(FAST_LIB_FILES)]]]
puts "clock.tcl: lane bank clock pin $pin_capacitance fF, insertion [insertion_at $insertion_ss 0] ps at SS,\
    [insertion_at $insertion_ff 0] ps at FF, at a sharp edge"

# -----------------------------------------------------------------------------
# Lane bank clock pins
# -----------------------------------------------------------------------------
# The pins leave the clock net while the top's tree is built, and join it
# afterwards on a branch of their own, timed against the lane banks' own
# insertion delay. The tree builder's own balance of hardened blocks is not
# close enough for that.
set lane_pins {}
foreach name [lsort [dict keys $lane]] {
    set iterm [[dict get $lane $name] findITerm clk]
    lappend lane_pins $iterm
    $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The clock runs from its west pin along the middle of the channel to the
# centre, with a buffer about every 40 um. The trunk is held, so the tree
# builder grows the register trees below its last buffer, from the centre.
release_spare_flops
set trunk_pitch 40.0
set trunk_start [expr {$west_edge / 2}]
set stages      [expr {int(ceil(($centre_x - $trunk_start) / $trunk_pitch))}]

set net   clk
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$trunk_start + $stage * ($centre_x - $trunk_start) / $stages}]
    set buffer [insert_buffer -net $net -buffer_cell $trunk_cell -location [list $x $centre_y] \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    lappend trunk $buffer
    set net [[[$buffer findITerm Y] getNet] getName]
}
set trunk_end $net

# West strip tap
# The west strip's registers hang on a tap of the trunk's first stage, in
# the strip itself. Fed from the centre, their tree ran back along the
# channel, and its wire made the strip about 20 ps later than the other
# registers at FF after routing, while the estimate saw them balanced.
set west_pins {}
set west_x 0.0
set west_y 0.0
foreach iterm [[$block findNet $trunk_end] getITerms] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {[$iterm isInputSignal] && $group ne "NULL" && [$group getName] eq "west"} {
        lappend west_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        lassign [$inst getLocation] x y
        set west_x [expr {$west_x + [to_um $x]}]
        set west_y [expr {$west_y + [to_um $y]}]
    }
}
if {![llength $west_pins]} {
    error "clock.tcl: no west strip register on the clock"
}
set west_tap [insert_buffer -load_pins $west_pins -buffer_cell $trunk_cell \
    -location [list [expr {$west_x / [llength $west_pins]}] [expr {$west_y / [llength $west_pins]}]] \
    -buffer_name clock_west_tap -net_name clock_west]
set tap_input [$west_tap findITerm A]
$tap_input disconnect
$tap_input connect [[[lindex $trunk 0] findITerm Y] getNet]
puts "clock.tcl: west strip tap drives [llength $west_pins] clock pins"
detailed_placement

# The trunk and the lane branch are routed at double width and spacing.
create_ndr -name clock_double -width *2 -spacing *2
proc double_width {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clock_(trunk|lane)} [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_double -net [$net getName]
        }
    }
}
double_width
foreach buffer [concat $trunk [list $west_tap]] {
    set_dont_touch [$buffer getName]
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
set tolerance 8.0
# pclk gets its own small tree in the west strip. Leaf clusters of at most
# 20 sinks within 30 um balance the gated permute and port registers against
# the rest.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 20 -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]
puts "clock.tcl: [hold_spare_flops] spare flops held"

# Region balance
# Each region that is early gets one more buffer ahead of each of its own
# branches, the largest parts of the tree that clock that region alone.
# Early counts as the mean over SS and FF of the gap to the latest region,
# since a delay buffer scales with the corner and a wire does not. The west
# strip, fed from the trunk's first stage, takes its whole delay so.
proc region_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "other" : [$group getName]}
}

proc own_branches {} {
    set block [ord::get_db_block]
    set regions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set region [region_of $inst]
        set net [$pin getNet]
        while {$net ne "NULL" && ![$net isSpecial]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
                break
            }
            dict set regions [$net getName] $region 1
            set cell [[[$driver getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $cell]} {
                break
            }
            set input [[$driver getInst] findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
            set net [$input getNet]
        }
    }
    set branches {}
    dict for {name found} $regions {
        if {[dict size $found] != 1} {
            continue
        }
        set driver [[$block findNet $name] getFirstOutput]
        set above "NULL"
        if {$driver ne "NULL"} {
            set cell [[[$driver getInst] getMaster] getName]
            set input [[$driver getInst] findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
            if {$input ne "NULL"} {
                set above [$input getNet]
            }
        }
        if {$above eq "NULL" || ![dict exists $regions [$above getName]] || [dict size [dict get $regions [$above getName]]] > 1} {
            dict lappend branches [lindex [dict keys $found] 0] $name
        }
    }
    return $branches
}

set trimmed {}
set region_tolerance 8.0

# A delay buffer taken out again: its loads go back to its input net
proc take_out {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set above [[$inst findITerm A] getNet]
    set below [[$inst findITerm Y] getNet]
    foreach iterm [$below getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            # A spare flop is dont_touch: it is let go for the move alone.
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $above
            $load setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
}

# Region means over SS and FF
proc region_means {} {
    set means {}
    foreach corner {SS FF} {
        set found [dict map {region times} [region_arrivals $corner] {mean $times}]
        puts "clock.tcl: $corner region means [dict map {region time} $found {format %.1f $time}]"
        dict for {region time} $found {
            set before [expr {[dict exists $means $region] ? [dict get $means $region] : 0.0}]
            dict set means $region [expr {$before + $time / 2}]
        }
    }
    return $means
}

# Each step puts one delay buffer ahead of every branch of each region that
# is early by more than the tolerance. One buffer ahead of a large branch
# can add far more than the gap, and regions then overtake one another, so
# a step that does not narrow the range of the region means is taken out
# again and ends the balance.
proc balance_regions {} {
    global delay_cell region_tolerance trimmed
    estimate_parasitics -placement
    set means [region_means]
    for {set step 0} {$step < 30} {incr step} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set range [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
        set early [dict filter $means script {region time} {expr {$latest - $time > $region_tolerance}}]
        if {![dict size $early]} {
            return
        }
        set branches [own_branches]
        set buffers {}
        foreach region [dict keys $early] {
            foreach name [dict get $branches $region] {
                set buffer [insert_buffer -net $name -buffer_cell $delay_cell \
                    -buffer_name clock_region_delay -net_name clock_region_delay]
                lappend buffers [$buffer getName]
                dict incr trimmed $region
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set after [region_means]
        set narrowed [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
        if {$narrowed > $range - 0.5} {
            foreach buffer $buffers {
                take_out $buffer
            }
            foreach region [dict keys $early] {
                dict incr trimmed $region -[llength [dict get $branches $region]]
            }
            detailed_placement
            puts [format "clock.tcl: a step on %s left the regions %.1f ps apart against %.1f ps, taken out" \
                [dict keys $early] $narrowed $range]
            return
        }
        set means $after
    }
    error "clock.tcl: the regions stay apart after 30 steps"
}
balance_regions

# -----------------------------------------------------------------------------
# Lane bank branch
# -----------------------------------------------------------------------------
# One driver for each lane bank clock pin, in the crossing a micron from
# the lane bank corner, behind one branch buffer at the centre.

# The clock pin of a placed lane bank view carries every register of the
# block, so its driver is sized for that load until the routed view comes.
set lane_driver [expr {$pin_capacitance > 300 ? "BUFx24_ASAP7_75t_L" : $trunk_cell}]

set drivers {}
set index 0
foreach iterm $lane_pins {
    set pin "[[$iterm getInst] getName]/clk"
    $iterm connect [$block findNet $trunk_end]
    set box [$iterm getBBox]
    set x [expr {min(max([to_um [$box xMin]], $spine_from + 1.0), $spine_to - 1.0)}]
    set y [expr {min(max([to_um [$box yMin]], $channel_lo + 1.0), $channel_hi - 1.0)}]
    lappend drivers [insert_buffer -load_pins [list $pin] -buffer_cell $lane_driver \
        -location [list $x $y] -buffer_name clock_lane_$index -net_name clock_lane_$index]
    incr index
}
set lane_branch [insert_buffer -load_pins [lmap driver $drivers {string cat [$driver getName]/A}] \
    -buffer_cell $trunk_cell -location [list $centre_x $centre_y] \
    -buffer_name clock_lanes -net_name clock_lanes]
double_width
detailed_placement

# Balance
# The lane bank's own tree and the top's scale differently from FF to SS,
# so the two can meet at one corner only. The lane bank registers are held
# to the middle: as early at one corner as they are late at the other. Late
# lane bank registers would miss hold at every lane bank input, early ones
# at every output port that a lane bank drives.
set ::clock_tree_built 1
set added {lanes 0 registers 0}
for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    foreach corner {SS FF} insertion [list $insertion_ss $insertion_ff] {
        set top   [mean_clock_arrival clk $corner]
        set lanes [lane_arrival $corner $insertion]
        set gap($corner) [expr {$top - $lanes}]
        puts [format "clock.tcl: %s top registers %.1f ps, lane bank registers %.1f ps" $corner $top $lanes]
    }
    set middle [expr {($gap(SS) + $gap(FF)) / 2}]
    if {$middle < -$tolerance} {
        set loads {}
        foreach iterm [[$block findNet $trunk_end] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$lane_branch getName]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        # The first stage drives the register trees' roots across the core,
        # where a weak cell's slew makes the top later against the lane banks
        # at SS than at FF; it takes the trunk cell.
        set cell [expr {[dict get $added registers] ? $delay_cell : $trunk_cell}]
        insert_buffer -load_pins $loads -buffer_cell $cell \
            -location [list $centre_x $centre_y] -buffer_name clock_register_delay -net_name clock_register_delay
        set tap_driver [[[$west_tap findITerm A] getNet] getFirstOutput]
        unset_dont_touch [$west_tap getName]
        insert_buffer -load_pins [list [$west_tap getName]/A] -buffer_cell $delay_cell \
            -location [lmap value [[$tap_driver getInst] getLocation] {to_um $value}] \
            -buffer_name clock_west_delay -net_name clock_west_delay
        set_dont_touch [$west_tap getName]
        dict incr added registers
    } elseif {$middle > $tolerance} {
        insert_buffer -load_pins [list [$lane_branch getName]/A] -buffer_cell $delay_cell \
            -location [list $centre_x $centre_y] -buffer_name clock_lane_delay -net_name clock_lane_delay
        double_width
        dict incr added lanes
    } else {
        break
    }
    detailed_placement
}
if {$step == 40} {
    error "clock.tcl: the lane banks stay [format {%.1f and %.1f} $gap(SS) $gap(FF)] ps from the top's registers"
}

# The two register delay chains differ in load, so the regions are
# balanced again behind them.
balance_regions
puts "clock.tcl: region delay buffers $trimmed"

foreach inst [$block getInsts] {
    if {[regexp {^clock_(lane|register)} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# Tree report
estimate_parasitics -placement
set report [open $reports/clock_tree.rpt w]
puts $report [format "%-34s %9s %9s" "Arrival, ps" SS FF]
puts $report [format "%-34s %9.1f %9.1f" "lane bank clock pins" [lane_arrival SS {{} 0 0}] [lane_arrival FF {{} 0 0}]]
puts $report [format "%-34s %9.1f %9.1f" "lane bank registers" \
    [lane_arrival SS $insertion_ss] [lane_arrival FF $insertion_ff]]
puts $report [format "%-34s %9.1f %9.1f" "top registers, mean" [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
set regions [dict create SS [region_arrivals SS] FF [region_arrivals FF]]
foreach region [dict keys [dict get $regions SS]] {
    foreach corner {SS FF} {
        set times [lsort -real [dict get $regions $corner $region]]
        dict set spread $corner [format "%.0f/%.0f/%.0f" [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    puts $report [format "%-34s %9s %9s" "top registers, $region, min/mean/max" [dict get $spread SS] [dict get $spread FF]]
}
puts $report [format "%-34s %9d" "trunk buffers" [llength $trunk]]
puts $report [format "%-34s %9d" "delay buffers, lane branch" [dict get $added lanes]]
puts $report [format "%-34s %9d" "delay buffers, register trees" [dict get $added registers]]
close $report
report_clock_latency -scenes SS -digits 1 >  $reports/clock_latency.rpt
report_clock_latency -scenes FF -digits 1 >> $reports/clock_latency.rpt
report_clock_skew -scenes SS -digits 1 >> $reports/clock_latency.rpt
report_clock_skew -scenes FF -digits 1 >> $reports/clock_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The SDC is read again so that the port budgets take the mean register
# arrival of the built tree. The scan enable is left free, so the shift
# paths get hold repair too.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $reports/clock_summary.rpt "tree"

# The tree is balanced against the lane banks, so the repair leaves it alone.
unset_case_analysis [get_ports scan_en]
repair_design
foreach {pattern group} $lane_input_setups {
    lane_input_setup_budget $pattern [dict get $grade_budget $group] $grade_period $lane_setup_uncertainty $insertion_ss
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$::env(HOLD_REPAIR)} {
    foreach {pattern budget} $lane_output_holds {
        lane_output_budget $pattern $budget \
            [expr {$lane_hold_uncertainty - max(0, $top_side_hold_margin - $hold_margin)}] [list $insertion_ss $insertion_ff]
    }
    foreach {pattern budget} $lane_input_holds {
        lane_input_budget $pattern $budget $lane_hold_uncertainty [list $insertion_ss $insertion_ff]
    }
    puts "clock.tcl: port buffers made delay cells: [slow_port_buffers HB4xp67_ASAP7_75t_L 20 $hold_margin 80 {^input[0-9]+$}]"
    set hold_cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
# Hold through the lane bank outputs reads them at their budget from here on.
timing_summary $reports/clock_summary.rpt "repaired"
timing_paths $reports/clock

write_db $::env(OUT_DB)
