# =============================================================================
# clock.tcl  Clock trunk, trees, lane bank branch and timing repair
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl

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
# The lane bank's clock pin capacitance and its insertion delay, the latest
# arrival at its registers behind the pin (max_clock_tree_path, rising), as
# a table over the pin's transition or a single value, from the timing view
# of one corner.
proc lane_clock_pin {library} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
        error "clock.tcl: $library has no clk pin"
    }
    set start [lindex $found 0]
    set end [string first "\n    pin" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)} $body -> capacitance]} {
        error "clock.tcl: $library gives no capacitance of clk"
    }
    set tree [string first max_clock_tree_path $body]
    if {$tree < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
            [string range $body $tree end] -> template values]} {
        error "clock.tcl: $library gives no insertion delay at clk"
    }
    set index {}
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
    if {$template ne "scalar" && ![regexp $pattern $text -> index]} {
        error "clock.tcl: $library has no template $template"
    }
    return [list $capacitance [split $index ,] [split $values ,]]
}

# The insertion delay at a given transition, interpolated in the table
proc insertion_at {table slew} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}
}

proc lane_view {libraries} {
    set view [lsearch -inline -glob $libraries *lane_bank*.lib]
    if {$view eq ""} {
        error "clock.tcl: no lane bank view among $libraries"
    }
    return $view
}
lassign [lane_clock_pin [lane_view $::env(LIB_FILES)]] pin_capacitance index values
set insertion_ss [list $index $values]
lassign [lane_clock_pin [lane_view $::env(FAST_LIB_FILES)]] capacitance index values
set insertion_ff [list $index $values]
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
foreach buffer $trunk {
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

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock.tcl: no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Register arrivals by placement region at one corner
proc region_arrivals {corner} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 "[$inst getName]/CLK"}
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set group [$inst getGroup]
            dict lappend found [expr {$group eq "NULL" ? "other" : [$group getName]}] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Region balance
# The tree builder prices the long way back to the west strip otherwise
# than the estimate does, and left that strip up to 90 ps early. Each
# region that is early at SS gets one more buffer ahead of each of its own
# branches, the largest parts of the tree that clock that region alone,
# until every region is within 12 ps of the latest, about one buffer.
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
            dict set regions [$net getName] $region 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
                break
            }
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
for {set step 0} {$step < 20} {incr step} {
    estimate_parasitics -placement
    set means [dict map {region times} [region_arrivals SS] {mean $times}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock.tcl: region means [dict map {region time} $means {format %.1f $time}]"
    set early [dict filter $means script {region time} {expr {$latest - $time > 12.0}}]
    if {![dict size $early]} {
        break
    }
    set branches [own_branches]
    dict for {region time} $early {
        foreach name [dict get $branches $region] {
            insert_buffer -net $name -buffer_cell $delay_cell \
                -buffer_name clock_region_delay -net_name clock_region_delay
            dict incr trimmed $region
        }
    }
    detailed_placement
}
puts "clock.tcl: region delay buffers $trimmed"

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

proc lane_arrival {corner insertion} {
    set sum 0.0
    foreach pin $::lane_pins {
        set name "[[$pin getInst] getName]/clk"
        set slew [get_property [get_pins $name] actual_rise_transition_max]
        set sum [expr {$sum + [clock_arrival $name $corner] + [insertion_at $insertion $slew]}]
    }
    expr {$sum / [llength $::lane_pins]}
}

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
        insert_buffer -load_pins $loads -buffer_cell $delay_cell \
            -location [list $centre_x $centre_y] -buffer_name clock_register_delay -net_name clock_register_delay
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

foreach inst [$block getInsts] {
    if {[regexp {^clock_(lane|register)} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# Tree report
estimate_parasitics -placement
set report [open $reports/clock_tree.rpt w]
puts $report [format "%-34s %9s %9s" "Arrival, ps" SS FF]
puts $report [format "%-34s %9.1f %9.1f" "lane bank clock pins" [lane_arrival SS {{} 0}] [lane_arrival FF {{} 0}]]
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
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
timing_summary $reports/clock_summary.rpt "repaired"
timing_paths $reports/clock

write_db $::env(OUT_DB)
