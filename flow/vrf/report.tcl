# =============================================================================
# report.tcl  Timing at SS and congestion of the placed top
# =============================================================================

source flow/common/open.tcl
source flow/common/congestion.tcl

set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Timing from placement
# -----------------------------------------------------------------------------
# Clocks are ideal until the tree is built, and the lane banks are timed by
# their slow-corner views.
estimate_parasitics -placement

set summary [open $reports/timing_summary.rpt w]
with_output_to_variable groups {report_checks -path_delay max -format slack_only -digits 1}
puts $summary [string trim $groups]
with_output_to_variable setup {report_wns -digits 1}
with_output_to_variable total {report_tns -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts $summary "placement: [string trim $setup], [string trim $total], hold [string trim $hold]"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/timing_ss.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/timing_ss_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A global route of the placed cells gives the congestion and wire estimates
# that timing then uses again.
congestion_route $reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

with_output_to_variable setup {report_wns -digits 1}
with_output_to_variable total {report_tns -digits 1}
puts $summary "global route: [string trim $setup], [string trim $total]"

# Overflow, summed over the crowded gcell edges
set overflow 0
set edges    0
set congestion [open $reports/congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr overflow $excess
        incr edges
    }
}
close $congestion
puts $summary "overflow: $overflow on $edges gcell edges"

# Cells of the top, taps included
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $summary [format "cells: %d, %.1f um2" $cells $area]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/timing_ss_grt.rpt
