# ============================================================================
# checks.tcl  Constraint, macro and supply checks of a placed block
# ============================================================================

set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(IN_DB)

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the SDC is watched while it is read, and one that
# returns nothing is a fault.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checks_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checks_QUERY {*}$args]
        if {![llength $found]} {
            fault "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checks_$query $query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------
set report $::env(OUT_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks -multiple_clock > $report
set text [read [set channel [open $report]]]
close $channel
if {[string trim $text] ne ""} {
    fault "check_setup finds gaps in the constraints, see $report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro lies inside the core, on the manufacturing grid, fixed, upright
# or mirrored (never turned, since its pins are on M4 along one edge) and
# clear of every other macro.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fault "macro $name is turned ([$inst getOrient])"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fault "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on its net, and each net's grid is
# one connected whole that reaches every instance.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/grid_$net.rpt} message]} {
        fault "supply $net: $message"
    }
}

# Verdict
if {[llength $faults]} {
    puts "checks.tcl: [llength $faults] faults"
    exit 1
}
puts "checks.tcl: constraints, macros and supplies pass"
