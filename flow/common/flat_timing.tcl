# ============================================================================
# flat_timing.tcl  Flat timing of vrf with its four lane banks
# ============================================================================

set_thread_count $::env(THREADS)

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT_DIR)
set clocks $::env(CLOCKS)
file mkdir $out

set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
set faults {}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(LANE_BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vrf

foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || [get_property $instance ref_name] ne "lane_bank"} {
        lappend faults "$lane is not a lane_bank instance"
    } elseif {![llength [get_cells -quiet $lane/*]]} {
        lappend faults "$lane holds no cells"
    }
}

# Every cell with a function must have a Liberty view. Taps, fill and decap
# have none and are left as empty boxes.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {![llength [get_property $cell liberty_cell]]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend boxes [get_full_name $cell]
    }
}
if {[llength $boxes]} {
    lappend faults "[llength $boxes] cells have no Liberty view, first [lindex $boxes 0]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_BANK_SPEF)
}

# A driver without parasitics counts only when it has a load. Tie cells are
# left out, since a constant net has no delay to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $listed] != 4} {
    error "flat_timing.tcl: no driver counts in the annotation report"
}
set names [regexp -all -line -inline {^[ \t]+\S+[ \t]*$} $annotation]
if {[llength $names] != [lindex $listed 1] + [lindex $listed 3]} {
    error "flat_timing.tcl: [llength $names] drivers named against [lindex $listed 1] + [lindex $listed 3] counted"
}
set bare {}
foreach name $names {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        lappend faults "unannotated driver $name is not in the netlist"
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]]
                           + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    if {![get_property $driver is_port]} {
        set library_cell [get_property [get_cells -of_objects $driver] liberty_cell]
        if {![llength [get_lib_pins -quiet -of_objects $library_cell -filter "direction == input"]]} {
            continue
        }
    }
    lappend bare $name
}
set report [open $out/unannotated.rpt w]
puts $report [join $bare \n]
close $report
if {[llength $bare]} {
    lappend faults "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The budgets of the SDC count from the mean register arrival once the tree
# is built. Ideal clocks serve only layouts that have no tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(SDC_FILE)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
    lappend faults "CLOCKS is '$clocks', not propagated or ideal"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        error "flat_timing.tcl: no figure in '[string trim $text]'"
    }
    return $value
}

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set setup_worst [figure {report_worst_slack -max -digits 1} "worst slack max $number"]
set hold_worst  [figure {report_worst_slack -min -digits 1} "worst slack min $number"]
set setup_tns   [figure {report_tns -max -digits 1} "tns max $number"]
set hold_tns    [figure {report_tns -min -digits 1} "tns min $number"]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# ----------------------------------------------------------------------------
# Paths across the lane bank boundary
# ----------------------------------------------------------------------------
set boundary [get_pins -filter "name != clk" u_lane*/*]

proc worst_end {delay pins} {
    with_output_to_variable text {report_checks -through $pins -path_delay $delay \
                                      -group_path_count 1 -format end -digits 1}
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?: \((?:MET|VIOLATED)\))?\s*$} $line -> required actual slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "flat_timing.tcl: no $delay path crosses the lane bank pins"
    }
    return $worst
}

set boundary_setup [worst_end max $boundary]
set boundary_hold  [worst_end min $boundary]
report_checks -through $boundary -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/boundary_hold.rpt

# ----------------------------------------------------------------------------
# Clock arrivals at the registers
# ----------------------------------------------------------------------------
# Registers on port paths, at the ports of the top and at the lane bank pins.
# Clocks, resets and the scan controls reach nearly every register, so they
# are left out.
set controls {clk pclk rst_n presetn scan_en scan_mode}

proc registers {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]
            && ![get_property $cell is_clock_gate]} {
            dict set found [get_full_name $cell] 1
        }
    }
    return $found
}

proc port_registers {inputs outputs} {
    set found [registers [get_fanout -from $inputs -endpoints_only]]
    dict merge $found [registers [get_fanin -to $outputs -startpoints_only]]
}

set top_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $controls} {
        lappend top_inputs $port
    }
}
set top_ports [port_registers $top_inputs [all_outputs]]

set lane_inputs  {}
set lane_outputs {}
foreach pin $boundary {
    set name [regsub {\[.*} [get_name $pin] {}]
    if {$name in $controls} {
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        lappend lane_inputs $pin
    } else {
        lappend lane_outputs $pin
    }
}
set lane_ports [port_registers $lane_inputs $lane_outputs]

# Registers of the top that face the lane bank pins
set facing [dict merge [registers [get_fanout -from $lane_outputs -endpoints_only]] \
                       [registers [get_fanin -to $lane_inputs -startpoints_only]]]

set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "# mode $mode corner $corner clocks $clocks"
foreach clock [all_clocks] {
    puts $arrivals "# clock [get_name $clock] period [get_property $clock period]"
}
puts $arrivals "clock\tregister\tearly_ps\tlate_ps\tlevel\ttop_port\tlane_pin"
foreach clock [all_clocks] {
    # Latency counts from the rising edge at the clock's own port
    set rise [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
            continue
        }
        set name  [get_full_name $cell]
        set level [expr {[regexp {^u_lane[0-3]/} $name] ? "lane_bank" : "top"}]
        set lane_pin [expr {[dict exists $lane_ports $name] || [dict exists $facing $name]}]
        puts $arrivals [format "%s\t%s\t%.2f\t%.2f\t%s\t%d\t%d" [get_name $clock] $name \
            [expr {[get_property $pin arrival_min_rise] - $rise}] \
            [expr {[get_property $pin arrival_max_rise] - $rise}] \
            $level [dict exists $top_ports $name] $lane_pin]
    }
}
close $arrivals

# ----------------------------------------------------------------------------
# Lane bank budgets
# ----------------------------------------------------------------------------
# The budgets of the lane bank's own constraints in this mode, one line a
# pin, as scripts/flat_timing.py reads them.
if {![info exists ::env(LANE_BUDGETS)] || ![file readable $::env(LANE_BUDGETS)]} {
    error "flat_timing.tcl: no lane bank budgets to read"
}
set budgets      {}
set groups       {}
set uncertainty  {}
set untimed_pins {}
set stream [open $::env(LANE_BUDGETS)]
foreach line [split [read $stream] \n] {
    if {[regexp {^# uncertainty setup (\S+) hold (\S+)$} $line -> setup hold]} {
        set uncertainty [dict create setup $setup hold $hold]
    } elseif {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    } elseif {[llength [split $line \t]] == 5} {
        lassign [split $line \t] name group direction setup hold
        dict set budgets $name [dict create group $group direction $direction setup $setup hold $hold]
        if {$group ni $groups} {
            lappend groups $group
        }
    } else {
        error "flat_timing.tcl: cannot read '$line' in $::env(LANE_BUDGETS)"
    }
}
close $stream
if {![dict size $uncertainty] || ![dict size $budgets]} {
    error "flat_timing.tcl: $::env(LANE_BUDGETS) holds no uncertainty or no budget"
}

# Every signal pin of every lane bank needs a budget
foreach pin $boundary {
    set name [get_name $pin]
    if {![dict exists $budgets $name]} {
        lappend faults "[get_full_name $pin] has no lane bank budget"
    }
}

# ----------------------------------------------------------------------------
# Mean register clock arrival of each lane bank
# ----------------------------------------------------------------------------
# Midway between early and late, over the rising-edge registers that are
# neither macros nor clock gates, as the budgets' reference counts it
array set arrival_sum {}
array set arrival_count {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
    }
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set parts all
    if {[regexp {^(u_lane[0-3])/} [get_full_name $cell] -> lane]} {
        lappend parts $lane
    }
    foreach part $parts {
        set arrival_sum($part) [expr {[info exists arrival_sum($part)] ? $arrival_sum($part) + $middle : $middle}]
        incr arrival_count($part)
    }
}
set lane_mean {}
foreach lane $lanes {
    if {![info exists arrival_count($lane)]} {
        lappend faults "$lane has no register of clk"
        continue
    }
    dict set lane_mean $lane [expr {$arrival_sum($lane) / $arrival_count($lane)}]
}
set clock_mean [expr {$arrival_sum(all) / $arrival_count(all)}]

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------
# A pin's arrival and required times are those of the leaf pins inside the
# lane bank on its net (the loads of an input, the driver of an output), so
# the wire of the net that crosses the boundary counts on the top's side.
set period [get_property [get_clocks clk] period]

proc finite {values} {
    set found {}
    foreach value $values {
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend found $value
        }
    }
    return $found
}

proc times {leaves kind} {
    set values {}
    foreach leaf $leaves {
        foreach edge {rise fall} {
            lappend values [get_property $leaf ${kind}_$edge]
        }
    }
    return [finite $values]
}

# Required times at an output's driver through the loads outside the lane
# bank alone, less the wire to each, since the driver may also feed logic
# inside
proc outside_required {pin drivers} {
    set lane [get_name [get_cells -of_objects $pin]]
    set loads {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] ne "input"} {
            continue
        }
        if {[get_property $other is_hierarchical]} {
            lappend loads {*}[get_pins -quiet -of_objects [sta::Term_net [sta::Pin_term $other]] \
                                  -filter "direction == input"]
        } elseif {![string match "$lane/*" [get_full_name $other]]} {
            lappend loads $other
        }
    }
    set setup {}
    set hold  {}
    foreach driver $drivers {
        foreach load $loads {
            foreach edge {rise fall} {
                foreach side {max min} {
                    set values [finite [list [get_property $load required_${side}_$edge] \
                                            [get_property $load arrival_${side}_$edge] \
                                            [get_property $driver arrival_${side}_$edge]]]
                    if {[llength $values] == 3} {
                        lassign $values required at_load at_driver
                        lappend [expr {$side eq "max" ? "setup" : "hold"}] \
                            [expr {$required - ($at_load - $at_driver)}]
                    }
                }
            }
        }
    }
    list $setup $hold
}

# Arrival of the clock that launches a path, at the startpoint's register
# clock pin, or at the reference of a top port's input delay
set reference_pin {}
set reference [at_mean_arrival clk]
if {[set at [lsearch -exact $reference -reference_pin]] >= 0} {
    set reference_pin [lindex $reference [expr {$at + 1}]]
}

proc launch_clock {start side} {
    if {[get_property $start is_port]} {
        if {![llength $::reference_pin]} {
            return 0.0
        }
        return [get_property $::reference_pin arrival_${side}_rise]
    }
    if {[get_property $start is_register_clock]} {
        return [get_property $start arrival_${side}_rise]
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_${side}_rise]
        }
    }
    return ""
}

set pin_rows {}
array set margins {}
array set inner_pin {}
foreach lane $lanes {
    if {![dict exists $lane_mean $lane]} {
        continue
    }
    set mean [dict get $lane_mean $lane]
    dict for {name budget} $budgets {
        set pin [get_pins -quiet "$lane/$name"]
        if {![llength $pin]} {
            lappend faults "$lane has no pin $name"
            continue
        }
        set inner [sta::Term_net [sta::Pin_term $pin]]
        set direction [dict get $budget direction]
        set group [dict get $budget group]
        set leaves [get_pins -quiet -of_objects $inner -filter "direction == $direction"]
        set inner_pin([get_full_name $inner]) $name

        # An input that nothing inside loads, and a pin held by case
        # analysis, carry no path
        set untimed ""
        if {![llength $leaves] && $direction eq "input"} {
            set untimed unloaded
        } elseif {![llength $leaves]} {
            lappend faults "$lane/$name has no driver inside the lane bank"
            continue
        } else {
            with_output_to_variable text {report_constant [lindex $leaves 0]}
            if {[lindex [string trim $text] end] in {0 1}} {
                set untimed [lindex [string trim $text] end]
            }
        }
        if {$untimed ne ""} {
            lappend pin_rows [list $lane $name $group $direction $untimed - - - - - - - -]
            dict lappend untimed_pins $lane,$group $name
            continue
        }

        set early [times $leaves arrival_min]
        set late  [times $leaves arrival_max]
        if {$direction eq "input"} {
            set hold  [times $leaves required_min]
            set setup [times $leaves required_max]
        } else {
            lassign [outside_required $pin $leaves] setup hold
        }
        if {![llength $early] || ![llength $late] || ![llength $hold] || ![llength $setup]} {
            lappend faults "$lane/$name has no arrival or no required time"
            continue
        }
        set early [tcl::mathfunc::min {*}$early]
        set late  [tcl::mathfunc::max {*}$late]
        set hold  [tcl::mathfunc::max {*}$hold]
        set setup [tcl::mathfunc::min {*}$setup]
        set max_delay [dict get $budget setup]
        set min_delay [dict get $budget hold]

        # Room of each side against the split that the budget sets. The lane
        # bank's uncertainty counts on its own side, and the reconvergence
        # credit on the side that captures.
        if {$direction eq "input"} {
            set top_setup  [expr {$mean + $max_delay - $late}]
            set lane_setup [expr {$setup - ($mean + $max_delay)}]
            set top_hold   [expr {$early - ($mean + $min_delay)}]
            set lane_hold  [expr {($mean + $min_delay) - $hold}]
        } else {
            set line_setup [expr {$mean + $period - $max_delay - [dict get $uncertainty setup]}]
            set line_hold  [expr {$mean - $min_delay + [dict get $uncertainty hold]}]
            set lane_setup [expr {$line_setup - $late}]
            set top_setup  [expr {$setup - $line_setup}]
            set lane_hold  [expr {$early - $line_hold}]
            set top_hold   [expr {$line_hold - $hold}]
        }
        foreach {check part value} [list setup top $top_setup setup lane $lane_setup \
                                        hold top $top_hold hold lane $lane_hold] {
            set key $lane,$group,$check,$part
            if {![info exists margins($key)] || $value < [lindex $margins($key) 0]} {
                set margins($key) [list $value $name]
            }
        }

        # Launching registers of an input, back from the top's driver. With
        # several, the latest early clock gives the shortest launch delay.
        set launch -
        set launch_early -
        set launch_late -
        set launches -
        if {$direction eq "input"} {
            set starts [get_fanin -to [get_nets -of_objects $pin] -startpoints_only]
            set launches [llength $starts]
            foreach start $starts {
                set clock_early [launch_clock $start min]
                if {$clock_early eq ""} {
                    lappend faults "$lane/$name is launched from [get_full_name $start], which has no clock"
                    continue
                }
                if {$launch_early eq "-" || $clock_early > $launch_early} {
                    set launch_early $clock_early
                    set launch_late [launch_clock $start max]
                    set launch [get_full_name $start]
                }
            }
            if {$launch eq "-"} {
                lappend faults "$lane/$name has no launching register or port"
                continue
            }
            set launch_early [format %.2f $launch_early]
            set launch_late  [format %.2f $launch_late]
        }
        lappend pin_rows [list $lane $name $group $direction - [format %.2f $early] [format %.2f $late] \
                              [format %.2f $hold] [format %.2f $setup] $launches $launch $launch_early $launch_late]
    }
}

set report [open $out/boundary_pins.tsv w]
puts $report "# mode $mode corner $corner clocks $clocks"
puts $report "# mean register clock arrival (ps): all [format %.2f $clock_mean]\
    [join [lmap {lane value} $lane_mean {format "%s %.2f" $lane $value}]]"
puts $report [join {lane pin group direction untimed arrival_early_ps arrival_late_ps required_hold_ps
                    required_setup_ps launches launch launch_clock_early_ps launch_clock_late_ps} \t]
foreach row $pin_rows {
    puts $report [join $row \t]
}
close $report

# ----------------------------------------------------------------------------
# Worst paths by lane and pin group
# ----------------------------------------------------------------------------
# The pin where a path crosses: the first leaf point inside the lane bank
# after one outside (an input), or the last inside before one outside (an
# output), on the inner net of a pin of the group
proc crossing {points lane names} {
    set before ""
    set index 0
    foreach point $points {
        set inside [string match "$lane/*" [get_full_name [get_property $point pin]]]
        if {$before ne "" && $inside != $before} {
            set leaf [lindex $points [expr {$inside ? $index : $index - 1}]]
            set net [get_full_name [get_nets -of_objects [get_property $leaf pin]]]
            if {[info exists ::inner_pin($net)] && $::inner_pin($net) in $names} {
                return [list $::inner_pin($net) [expr {$inside ? "input" : "output"}] [get_property $leaf arrival]]
            }
        }
        set before $inside
        incr index
    }
    return {}
}

set group_rows {}
foreach lane $lanes {
    if {![dict exists $lane_mean $lane]} {
        continue
    }
    foreach group $groups {
        set names {}
        set held [expr {[dict exists $untimed_pins $lane,$group] ? [dict get $untimed_pins $lane,$group] : {}}]
        dict for {name budget} $budgets {
            if {[dict get $budget group] eq $group && $name ni $held} {
                lappend names $name
            }
        }
        foreach check {setup hold} {
            set row "$lane $group $check"
            if {![llength $names]} {
                lappend faults "$row: no pin of the group is timed"
                continue
            }
            set pins [get_pins [lmap name $names {string cat $lane/ $name}]]
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set worst {}
            foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
                if {![llength $worst] || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            if {![llength $worst]} {
                lappend faults "$row: no path through the group"
                continue
            }
            set crossed [crossing [get_property $worst points] $lane $names]
            if {![llength $crossed]} {
                lappend faults "$row: the worst path crosses no pin of the group"
                continue
            }
            lassign $crossed name direction at_pin
            set start [get_property $worst startpoint]
            set launch [launch_clock $start $delay]
            if {$launch eq ""} {
                lappend faults "$row: [get_full_name $start] has no launching clock"
                continue
            }
            set capture [expr {([$worst target_clk_arrival] - [$worst target_clk_time]) * 1e12}]
            if {![info exists margins($lane,$group,$check,top)]} {
                lappend faults "$row: no pin of the group has both times"
                continue
            }
            set top_margin  $margins($lane,$group,$check,top)
            set lane_margin $margins($lane,$group,$check,lane)
            set split [expr {[lindex $top_margin 0] >= 0
                             ? ([lindex $lane_margin 0] >= 0 ? "within" : "lane over")
                             : ([lindex $lane_margin 0] >= 0 ? "top over" : "both over")}]
            lappend group_rows [list $lane $group $check $direction [llength $names] [llength $held] \
                                    [format %.1f [get_property $worst slack]] [get_full_name $start] $name \
                                    [get_full_name [get_property $worst endpoint]] [format %.1f $launch] \
                                    [format %.1f $capture] [format %.1f [dict get $lane_mean $lane]] \
                                    [format %.1f [expr {$at_pin - $launch}]] \
                                    [format %.1f [expr {[get_property $worst arrival] - $at_pin}]] \
                                    [format %g [dict get $budgets $name $check]] \
                                    [format %.1f [lindex $top_margin 0]] [lindex $top_margin 1] \
                                    [format %.1f [lindex $lane_margin 0]] [lindex $lane_margin 1] $split]
        }
    }
}

set report [open $out/boundary_groups.tsv w]
puts $report "# mode $mode corner $corner clocks $clocks"
puts $report "# period $period ps, lane bank uncertainty setup [dict get $uncertainty setup] ps hold [dict get $uncertainty hold] ps"
puts $report [join {lane group check direction pins untimed slack_ps startpoint pin endpoint launch_clock_ps
                    capture_clock_ps lane_mean_ps launch_to_pin_ps pin_to_end_ps budget_ps top_margin_ps
                    top_pin lane_margin_ps lane_pin split} \t]
foreach row $group_rows {
    puts $report [join $row \t]
}
close $report

# ----------------------------------------------------------------------------
# Worst paths across the boundary
# ----------------------------------------------------------------------------
set report [open $out/boundary_paths.tsv w]
puts $report "# mode $mode corner $corner clocks $clocks"
puts $report [join {check rank slack_ps lanes startpoint endpoint launch_clock_ps capture_clock_ps} \t]
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 \
                  -endpoint_path_count 1 -sort_by_slack]
    set ranked [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 4]
    if {![llength $ranked]} {
        lappend faults "no $check path crosses the lane bank pins"
    }
    set rank 0
    foreach entry $ranked {
        set end [lindex $entry 1]
        set crossed {}
        foreach point [get_property $end points] {
            if {[regexp {^(u_lane[0-3])/} [get_full_name [get_property $point pin]] -> lane] && $lane ni $crossed} {
                lappend crossed $lane
            }
        }
        set start [get_property $end startpoint]
        set launch [launch_clock $start $delay]
        if {$launch eq ""} {
            lappend faults "$check path from [get_full_name $start] has no launching clock"
            continue
        }
        puts $report [join [list $check [incr rank] [format %.1f [lindex $entry 0]] [join $crossed ,] \
                                [get_full_name $start] [get_full_name [get_property $end endpoint]] \
                                [format %.1f $launch] \
                                [format %.1f [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]]] \t]
    }
}
close $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set setup_wns [expr {min(0.0, $setup_worst)}]
set hold_wns  [expr {min(0.0, $hold_worst)}]
if {$setup_worst < 0} {
    lappend faults "setup WNS $setup_wns ps"
}
if {$hold_worst < 0} {
    lappend faults "hold WNS $hold_wns ps"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]

set summary [open $out/summary.txt w]
foreach {key value} [list \
        mode               $mode \
        corner             $corner \
        clocks             $clocks \
        setup_wns_ps       $setup_wns \
        setup_tns_ps       $setup_tns \
        setup_worst_ps     $setup_worst \
        hold_wns_ps        $hold_wns \
        hold_tns_ps        $hold_tns \
        hold_worst_ps      $hold_worst \
        boundary_setup_ps  $boundary_setup \
        boundary_hold_ps   $boundary_hold \
        unannotated        [llength $bare] \
        top_port_registers [dict size $top_ports] \
        lane_pin_registers [expr {[dict size $lane_ports] + [dict size $facing]}]] {
    puts $summary [format "%-20s %s" $key $value]
}
foreach fault $faults {
    puts $summary "fault                $fault"
}
puts $summary "verdict              $verdict"
close $summary

puts [format "flat timing %-5s %-2s  setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f  %s" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
foreach fault $faults {
    puts "flat timing $mode $corner: $fault"
}
if {$verdict ne "PASS"} {
    exit 1
}
