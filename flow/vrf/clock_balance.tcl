# =============================================================================
# clock_balance.tcl  Clock arrivals of the top's regions and lane banks
# =============================================================================

# The lane bank's clock pin capacitance and its insertion delay, the latest
# arrival at its registers behind the pin (max_clock_tree_path, rising), as
# a table over the pin's transition or a single value, from the timing view
# of one corner.
proc lane_clock_pin {library} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
        error "clock_balance.tcl: $library has no clk pin"
    }
    set start [lindex $found 0]
    set end [string first "\n    pin" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {![regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)} $body -> capacitance]} {
        error "clock_balance.tcl: $library gives no capacitance of clk"
    }
    set tree [string first max_clock_tree_path $body]
    if {$tree < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
            [string range $body $tree end] -> template values]} {
        error "clock_balance.tcl: $library gives no insertion delay at clk"
    }
    set index {}
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
    if {$template ne "scalar" && ![regexp $pattern $text -> index]} {
        error "clock_balance.tcl: $library has no template $template"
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

# How far the lane bank's mean register arrival lies below the view's
# insertion delay, from the note written beside each timing view
proc lane_mean_offset {library} {
    set note [regsub {\.lib$} $library _clock.txt]
    if {![file exists $note]} {
        error "clock_balance.tcl: no register arrival note $note beside the lane bank view"
    }
    set channel [open $note]
    set text [read $channel]
    close $channel
    if {![regexp {mean_below_latest_ps\s+([0-9.]+)} $text -> offset]} {
        error "clock_balance.tcl: $note gives no mean_below_latest_ps"
    }
    return $offset
}

# Registers of one lane bank, from the same note
proc lane_register_count {library} {
    set channel [open [regsub {\.lib$} $library _clock.txt]]
    set text [read $channel]
    close $channel
    if {![regexp {registers\s+([0-9]+)} $text -> count]} {
        error "clock_balance.tcl: the note beside $library gives no register count"
    }
    return $count
}

proc lane_view {libraries} {
    set view [lsearch -inline -glob $libraries *lane_bank*.lib]
    if {$view eq ""} {
        error "clock_balance.tcl: no lane bank view among $libraries"
    }
    return $view
}
# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock_balance.tcl: no clock arrival at $pin"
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

proc lane_arrival {corner insertion} {
    set sum 0.0
    foreach pin $::lane_pins {
        set name "[[$pin getInst] getName]/clk"
        set slew [get_property [get_pins $name] actual_rise_transition_max]
        set sum [expr {$sum + [clock_arrival $name $corner] + [insertion_at $insertion $slew] - [lindex $insertion 2]}]
    }
    expr {$sum / [llength $::lane_pins]}
}

# Earliest arrival at a pin at one corner, over both edges
proc pin_early {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set found {}
    foreach {-> early} [regexp -all -inline {\(clk \^\) [rf] (-?[0-9.]+):} $text] {
        lappend found $early
    }
    if {![llength $found]} {
        error "clock_balance.tcl: no arrival at $pin"
    }
    tcl::mathfunc::min {*}$found
}

# Hold budget view of lane bank outputs
# A lane bank promises that an output holds until its hold budget after the
# lane bank's mean register arrival, plus the hold uncertainty, and nothing
# beyond. Each arc from clk to the pins that PATTERN names is given exactly
# that time at each corner, so a hold repair closes the top's own side of
# those paths against the budget, not the whole path. The cell derate is
# measured on one pin and divided out. There is no command to take an
# assigned delay back, so the session keeps the view until it ends. EARLIER
# holds the pins that many ps sooner at each corner.
proc lane_output_budget {pattern budget uncertainty insertions {earlier {SS 0 FF 0}}} {
    set count 0
    foreach clock_pin $::lane_pins {
        set lane [[$clock_pin getInst] getName]
        set pins [get_pins $lane/$pattern]
        if {![llength $pins]} {
            error "clock_balance.tcl: $lane has no pin $pattern"
        }
        foreach corner {SS FF} insertion $insertions {
            set slew [get_property [get_pins $lane/clk] actual_rise_transition_max]
            set mean [expr {[clock_arrival $lane/clk $corner] + [insertion_at $insertion $slew] - [lindex $insertion 2]}]
            set early [pin_early $lane/clk $corner]
            set held  [expr {$mean + $uncertainty - $budget - [dict get $earlier $corner]}]
            set delay [expr {$held - $early}]
            set probe [lindex $pins 0]
            set_assigned_delay -cell -min -scene $corner -from [get_pins $lane/clk] -to $probe $delay
            set ratio [expr {([pin_early $probe $corner] - $early) / $delay}]
            foreach pin $pins {
                set_assigned_delay -cell -min -scene $corner -from [get_pins $lane/clk] -to $pin [expr {$delay / $ratio}]
            }
            puts [format "lane output budget: %s %s at %s, mean register arrival %.1f ps, pins held to %.1f ps" \
                $lane $pattern $corner $mean $held]
        }
        incr count [llength $pins]
    }
    return $count
}

# Hold budget view of lane bank inputs
# A lane bank input must hold until its hold budget after the lane bank's
# mean register arrival, which flat timing measures as the top's side of the
# crossing. The view's own hold checks ask far less where the lane bank has
# room inside, so each check from clk to the pins that PATTERN names is set
# to the budget after the mean at each corner, less the hold uncertainty
# that the SDC adds on top.
# Lane bank inputs from top registers at their setup budget
# The view's setup check at each pin is replaced by one that asks the data
# at the pin by the budget after the lane bank's mean register arrival, so
# that setup repair closes the top's own side to its share. The view alone
# asks only what the lane bank needs inside, which left the top's side of
# cfg_ beyond its budget where the whole path had room.
proc lane_input_setup_budget {pattern budget period uncertainty insertion} {
    set count 0
    foreach clock_pin $::lane_pins {
        set lane [[$clock_pin getInst] getName]
        set pins [get_pins $lane/$pattern]
        if {![llength $pins]} {
            error "clock_balance.tcl: $lane has no pin $pattern"
        }
        set slew [get_property [get_pins $lane/clk] actual_rise_transition_max]
        set offset [expr {[insertion_at $insertion $slew] - [lindex $insertion 2]}]
        set check [expr {$period - $offset - $budget - $uncertainty}]
        set unchecked 0
        foreach pin $pins {
            if {[catch {set_assigned_check -setup -scene SS -from [get_pins $lane/clk] -to $pin $check} message]} {
                if {![string match "*STA-2516*" $message] && ![string match "*no such check*" $message]} {
                    error $message
                }
                incr unchecked
            }
        }
        puts [format "lane input setup budget: %s %s at SS, setup check %.1f ps, %d of %d pins without a check" \
            $lane $pattern $check $unchecked [llength $pins]]
        incr count [llength $pins]
    }
    return $count
}

proc lane_input_budget {pattern budget uncertainty insertions} {
    set count 0
    foreach clock_pin $::lane_pins {
        set lane [[$clock_pin getInst] getName]
        set pins [get_pins $lane/$pattern]
        if {![llength $pins]} {
            error "clock_balance.tcl: $lane has no pin $pattern"
        }
        foreach corner {SS FF} insertion $insertions {
            set slew [get_property [get_pins $lane/clk] actual_rise_transition_max]
            set offset [expr {[insertion_at $insertion $slew] - [lindex $insertion 2]}]
            # A pin whose view has no hold check from clk (a constant
            # inside) is counted and left.
            set unchecked 0
            foreach pin $pins {
                if {[catch {set_assigned_check -hold -scene $corner -from [get_pins $lane/clk] -to $pin \
                                [expr {$offset + $budget - $uncertainty}]} message]} {
                    if {![string match "*STA-2516*" $message] && ![string match "*no such check*" $message]} {
                        error $message
                    }
                    incr unchecked
                }
            }
            puts [format "lane input budget: %s %s at %s, hold check %.1f ps after the clock pin, %d of %d pins without a check" \
                $lane $pattern $corner [expr {$offset + $budget - $uncertainty}] $unchecked [llength $pins]]
        }
        incr count [llength $pins]
    }
    return $count
}
