# =============================================================================
# trim.tcl  Hold buffers trimmed on the routed top
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/vrf/clock_balance.tcl
source flow/common/cut_resistance.tcl
source flow/common/hold_trim.tcl
source flow/common/trim_wires.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set report  [open $reports/trim.rpt w]

# Setup is read in the functional mode, hold in both
proc summary {channel label} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    unset_case_analysis [get_ports scan_en]
    puts $channel [format "%-20s setup SS %6.1f ps  hold FF %6.1f ps  hold SS %6.1f ps  hold buffers %5d" \
        $label $setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]] [hold_buffers]]
    flush $channel
}

# Changed nets routed again. The router is called until it closes, as in
# the ECO stage.
proc route_changes {before} {
    set touched [llength [unroute_changes $before]]
    route_to_close $::env(REPORTS_DIR)/trim_drc.rpt
    write_db $::env(OUT_DB)
    return $touched
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# The database is written after each route, ahead of the extraction that
# would drop the router's patches, and here once for a stage with nothing
# to change.
write_db $::env(OUT_DB)

# Lane bank outputs at their hold budget
# As in the ECO stage, the top's side of each lane bank crossing is judged
# against the lane bank's promise, moved earlier so that the trim margin
# keeps the top's 10 ps of room there.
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

puts "cut resistances set: [set_cut_resistances]"
extract
foreach {pattern budget} $lane_output_holds {
    lane_output_budget $pattern $budget \
        [expr {$lane_hold_uncertainty - max(0, $top_side_hold_margin - $trim_hold_margin)}] [list $insertion_ss $insertion_ff] \
        $lane_output_extra
}
foreach {pattern budget} $lane_input_holds {
    lane_input_budget $pattern $budget $lane_hold_uncertainty [list $insertion_ss $insertion_ff]
}

# Both modes' paths
unset_case_analysis [get_ports scan_en]
summary $report "routed"

# Trim
# A second pass reads the routed wires of the first.
for {set pass 1} {$pass <= 2} {incr pass} {
    set before [pin_lists]
    global_route -start_incremental
    set removed [trim_hold_buffers $trim_hold_margin $trim_port_extra]
    puts $report "pass $pass, hold buffers removed: [llength $removed]"
    puts $report "nets routed again: [route_changes $before]"
    extract
    summary $report "trimmed, pass $pass"
    if {![llength $removed]} {
        break
    }
}

# Mend the endpoints that the routed wires left below the floor
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $trim_hold_floor + $trim_port_extra} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    set before [pin_lists]
    global_route -start_incremental
    puts $report "hold buffers added: [mend_hold_endpoints $trim_hold_floor $trim_port_extra]"
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    puts $report "nets routed again: [route_changes $before]"
    extract
    summary $report "mended"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
close $report
if {$worst < 0} {
    error "trim.tcl: hold missed by [format %.1f [expr {-$worst}]] ps after the trim"
}

