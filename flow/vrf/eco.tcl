# =============================================================================
# eco.tcl  Timing repair on the routed top and a route of the changes
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/common/cut_resistance.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/eco_summary.rpt

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# The cells that stand are locked, so only new and resized cells move. A
# hold margin of 20 ps, for scan input paths that sign-off's extraction read
# 11 ps worse than this one, took 2,600 buffers whose route did not close.
puts "cut resistances set: [set_cut_resistances]"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
timing_summary $reports/eco_summary.rpt "routed"

set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [llength [$net getITerms]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The scan enable is left free as in the earlier stages, and the tree stays.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $before $name]
            || [dict get $before $name] != [llength [$net getITerms]])} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco.tcl: $touched nets routed again"
global_route -end_incremental
# The router can stop a call early where the count no longer falls, and a
# further call goes on from its wires, so it is called until it closes.
for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations 0
    if {[file exists $reports/eco_drc.rpt]} {
        set channel [open $reports/eco_drc.rpt]
        set violations [regexp -all {violation type} [read $channel]]
        close $channel
    }
    if {!$violations} {
        break
    }
}
set report [open $reports/route.rpt a]
puts $report "router violations after the ECO: $violations"
close $report

# Written ahead of extraction, which drops the router's patches
write_db $::env(OUT_DB)

set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
timing_summary $reports/eco_summary.rpt "after the repair"
timing_paths $reports/eco
