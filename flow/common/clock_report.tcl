# ============================================================================
# clock_report.tcl  Insertion delay, skew and macro lead of a built tree
# ============================================================================

source flow/common/open.tcl
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
}
if {[info exists ::env(IN_SPEF)]} {
    read_spef $::env(IN_SPEF)
} else {
    estimate_parasitics -placement
}

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "clock_report.tcl: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Clock pins by kind
# ----------------------------------------------------------------------------
# Macros and clock gates are no sinks of the register tree.
set registers {}
set macros    {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1
        || [string match fakeregfile* [get_property $cell ref_name]]} {
        lappend macros $pin
    } else {
        lappend registers $pin
    }
}
if {![llength $registers] || ![llength $macros]} {
    error "clock_report.tcl: [llength $registers] register and [llength $macros] macro clock pins"
}

set register_times [lmap pin $registers {arrival $pin}]
set macro_times    [lmap pin $macros {arrival $pin}]
set register_mean  [mean $register_times]
set macro_mean     [mean $macro_times]

# Registers on port paths: those that inputs reach and those that drive
# outputs. The scan enable is held constant in both modes and left out.
set inputs [all_inputs]
if {[info exists ::env(SCAN_ENABLE)]} {
    set inputs [lsearch -all -inline -not -exact $inputs [get_ports $::env(SCAN_ENABLE)]]
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set port_offset 0.0
set port_count  0
foreach pin $registers time $register_times {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        set port_offset [expr {max($port_offset, abs($time - $register_mean))}]
        incr port_count
    }
}

# Clock slew at register and macro pins
set register_slew 0.0
foreach pin $registers {
    set register_slew [expr {max($register_slew, [get_property $pin slew_max_rise])}]
}
set macro_slew 0.0
foreach pin $macros {
    set macro_slew [expr {max($macro_slew, [get_property $pin slew_max_rise])}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(OUT_REPORT) w]
puts $report [format "%-28s %10d"        register_clock_pins [llength $registers]]
puts $report [format "%-28s %10.1f ps"   insertion_mean      $register_mean]
puts $report [format "%-28s %10.1f ps"   insertion_min       [tcl::mathfunc::min {*}$register_times]]
puts $report [format "%-28s %10.1f ps"   insertion_max       [tcl::mathfunc::max {*}$register_times]]
puts $report [format "%-28s %10.1f ps"   skew                [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
puts $report [format "%-28s %10d"        port_registers      $port_count]
puts $report [format "%-28s %10.1f ps"   port_register_offset $port_offset]
puts $report [format "%-28s %10d"        macro_clock_pins    [llength $macros]]
puts $report [format "%-28s %10.1f ps"   macro_mean          $macro_mean]
puts $report [format "%-28s %10.1f ps"   macro_min           [tcl::mathfunc::min {*}$macro_times]]
puts $report [format "%-28s %10.1f ps"   macro_max           [tcl::mathfunc::max {*}$macro_times]]
puts $report [format "%-28s %10.1f ps"   macro_lead          [expr {$register_mean - $macro_mean}]]
puts $report [format "%-28s %10.1f ps"   register_slew_max   $register_slew]
puts $report [format "%-28s %10.1f ps"   macro_slew_max      $macro_slew]
close $report
