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
