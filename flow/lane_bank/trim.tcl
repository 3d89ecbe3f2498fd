# ============================================================================
# trim.tcl  Hold buffers trimmed on the routed lane bank
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/cut_resistance.tcl
source flow/common/hold_trim.tcl
source flow/common/trim_wires.tcl
source flow/common/port_buffers.tcl

set block  [ord::get_db_block]
set out    $::env(OUT_DIR)
set report [open $out/trim.txt w]

# Extracted wires, handed to the timer and the repair
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# Setup is read in the functional mode, hold in both
proc summary {channel label} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    unset_case_analysis [get_ports scan_en]
    set below 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(TRIM_MARGIN)] {
        incr below
    }
    puts $channel [format "%-20s setup SS %6.1f ps  hold FF %6.1f ps  hold SS %6.1f ps  below trim margin %4d  hold buffers %5d" \
        $label $setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]] $below [hold_buffers]]
    flush $channel
}

# Changed nets routed again
proc route_changes {before} {
    set touched [llength [unroute_changes $before]]
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/trim_drc.rpt -verbose 1
    return $touched
}

# Both modes' paths
# scan_en is left free, so the shift paths and the functional paths are
# judged together.
puts "cut resistances set: [set_cut_resistances]"
unset_case_analysis [get_ports scan_en]
extract
summary $report "routed"

# Trim
# A second pass reads the routed wires of the first.
for {set pass 1} {$pass <= 2} {incr pass} {
    set before [pin_lists]
    global_route -start_incremental
    set removed [trim_hold_buffers $::env(TRIM_MARGIN) $::env(PORT_EXTRA)]
    puts $report "pass $pass, hold buffers removed: [llength $removed]"
    puts $report "port buffers: [restore_port_buffers]"
    puts $report "nets routed again: [route_changes $before]"
    extract
    summary $report "trimmed, pass $pass"
    if {![llength $removed]} {
        break
    }
}

# Mend the endpoints that the routed wires left below the floor
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_FLOOR) + $::env(PORT_EXTRA)} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    set before [pin_lists]
    global_route -start_incremental
    puts $report "hold buffers added: [mend_hold_endpoints $::env(HOLD_FLOOR) $::env(PORT_EXTRA)]"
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

set markers 0
set drc [open $out/trim_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
if {$markers} {
    error "trim.tcl: $markers markers left, see $out/trim_drc.rpt"
}
write_db $::env(OUT_DB)
