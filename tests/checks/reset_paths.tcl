# ============================================================================
# reset_paths.tcl  Reset assertion through the synchronizers' clears
# ============================================================================

set_thread_count $::env(THREADS)

set out $::env(OUT_DIR)
file mkdir $out
set faults {}

# Reset port, its domain, its synchronizer and the registers that it must reach
set resets {
    presetn pclk u_reset.u_apb_sync  u_apb_regs.*
    rst_n   clk  u_reset.u_core_sync {}
}

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design vrf
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Setup uncertainty of each clock, as the timer holds it
write_sdc -no_timestamp $out/effective.sdc
set stream [open $out/effective.sdc]
set held [read $stream]
close $stream
set uncertainty {}
foreach {line value clock} [regexp -all -inline -line \
                                {^set_clock_uncertainty -setup (\S+) (\S+)$} $held] {
    dict set uncertainty $clock $value
}

proc worst {paths} {
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return $found
}

proc endpoints {paths} {
    set found {}
    foreach path $paths {
        dict set found [get_full_name [get_property $path endpoint]] 1
    }
    return $found
}

set report [open $out/reset_paths.rpt w]
close $report
set rows {}

foreach {port domain synchronizer needed} $resets {
    set clock [get_clocks $domain]
    set period [get_property $clock period]

    # ------------------------------------------------------------------------
    # Synchronizer
    # ------------------------------------------------------------------------
    set flops [get_cells -quiet -filter "is_sequential == 1" $synchronizer.*]
    if {[llength $flops] != 2} {
        lappend faults "$synchronizer has [llength $flops] registers, not 2"
        continue
    }
    set outputs [get_pins -of_objects $flops -filter "direction == output"]
    set own {}
    foreach pin [get_pins -of_objects $flops] {
        dict set own [get_full_name $pin] 1
    }

    # ------------------------------------------------------------------------
    # Direct paths
    # ------------------------------------------------------------------------
    # With the clear arcs closed, as the timer has them by default, a path
    # from the port may end only at the synchronizer's own pins or at a pin
    # that a constant blocks. A register reached here bypasses the
    # synchronizer.
    set sta_preset_clear_arcs_enabled 0
    set data_pins {}
    foreach pin [all_registers -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }
    set direct 0
    foreach name [dict keys [endpoints [find_timing_paths -from [get_ports $port] \
                                            -group_path_count 100000 -endpoint_path_count 1]]] {
        if {[dict exists $data_pins $name] && ![dict exists $own $name]} {
            incr direct
            lappend faults "$port reaches $name without its synchronizer"
        }
    }

    # ------------------------------------------------------------------------
    # Paths through the clears
    # ------------------------------------------------------------------------
    set sta_preset_clear_arcs_enabled 1
    set through [find_timing_paths -from [get_ports $port] -through $outputs \
                     -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $through]} {
        lappend faults "no path from $port through the clear of $synchronizer"
        set sta_preset_clear_arcs_enabled 0
        continue
    }
    set reached [endpoints $through]
    set bound_slack [worst $through]
    set listing [open $out/reached_$port.txt w]
    puts $listing [join [lsort [dict keys $reached]] \n]
    close $listing
    report_checks -from [get_ports $port] -through $outputs -group_path_count 1 \
        -fields {slew cap fanout} -digits 2 >> $out/reset_paths.rpt

    # Registers that the reset must reach
    set missed 0
    if {$needed ne ""} {
        foreach cell [get_cells -filter "is_sequential == 1" $needed] {
            set data [get_pins -quiet -of_objects $cell -filter "name == D"]
            if {![llength $data] || ![dict exists $reached [get_full_name $data]]} {
                incr missed
                lappend faults "$port does not reach [get_full_name $cell] through its synchronizer"
            }
        }
    }

    # One period of the domain, less its setup uncertainty and the spread of
    # the clock arrivals at the reached registers, since the edge that first
    # sees the reset may come late at one register and early at another. This
    # exception is narrower than the constraints' bound from the port, so it
    # replaces it here.
    set reached_cells {}
    foreach name [dict keys $reached] {
        dict set reached_cells [get_full_name [get_cells -of_objects [get_pins $name]]] 1
    }
    set early {}
    set late  {}
    foreach pin [all_registers -clock $domain -clock_pins] {
        if {![dict exists $reached_cells [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    if {![dict exists $uncertainty $domain]} {
        lappend faults "$domain has no setup uncertainty"
        dict set uncertainty $domain 0.0
    }
    set limit [expr {$period - [dict get $uncertainty $domain] - $spread}]
    set_max_delay $limit -ignore_clock_latency -from [get_ports $port] -through $outputs
    set period_slack [worst [find_timing_paths -from [get_ports $port] -through $outputs \
                                 -group_path_count 100000 -endpoint_path_count 1]]
    report_checks -from [get_ports $port] -through $outputs -group_path_count 1 \
        -digits 2 >> $out/reset_paths.rpt
    set sta_preset_clear_arcs_enabled 0

    foreach {rule slack} [list bound $bound_slack period $period_slack] {
        if {$slack < 0} {
            lappend faults [format "%s misses the %s rule by %.1f ps" $port $rule [expr {-$slack}]]
        }
    }
    lappend rows [list $port $domain [dict size $reached] $missed $direct \
                      $bound_slack $limit $period_slack]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary [open $out/summary.txt w]
puts $summary "port     clock  endpoints  missed  direct  bound_slack_ps  period_limit_ps  period_slack_ps"
foreach row $rows {
    puts $summary [format "%-8s %-6s %9d  %6d  %6d  %14.1f  %15.1f  %15.1f" {*}$row]
}
foreach fault $faults {
    puts $summary "fault $fault"
}
puts $summary "verdict $verdict"
close $summary

foreach row $rows {
    puts [format "reset paths %-8s %4d endpoints  bound slack %7.1f  period slack %7.1f" \
              [lindex $row 0] [lindex $row 2] [lindex $row 5] [lindex $row 7]]
}
foreach fault $faults {
    puts "reset paths: $fault"
}
puts "reset paths $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
