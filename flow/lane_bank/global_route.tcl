# ============================================================================
# global_route.tcl  Global route, repair on its wires, congestion
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/congestion.tcl
source flow/common/port_buffers.tcl

set out $::env(OUT_DIR)

# First route
congestion_route $out/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing

# Repair on the routed wires, then legalize and route what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization 60
set_dont_use $hold_cells
puts "global_route.tcl: port buffers: [restore_port_buffers]"
detailed_placement
check_placement -verbose
congestion_route $out/congestion_route.rpt -end_incremental

# A fresh route of all nets ends with less overflow than the incremental one
congestion_route $out/congestion_route.rpt -allow_congestion

# Overflow, summed over the crowded gcell edges. The report gives each
# edge's capacity less the layer reserve. An edge over that but within its
# tracks (at least the capacity with the smallest reserve, 15%, added back)
# only eats into the reserve; an edge over its tracks stops the flow.
set overflow 0
set over_tracks 0
set congestion [open $out/congestion_route.rpt]
foreach line [split [read $congestion] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
        incr overflow $excess
        if {$usage > ceil($capacity / 0.85)} {
            incr over_tracks [expr {$usage - int(ceil($capacity / 0.85))}]
        }
    }
}
close $congestion

estimate_parasitics -global_routing
set summary [open $out/global_route.txt w]
puts $summary [format "%-20s %10.1f" setup_worst_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %10.1f" setup_tns_ps   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10.1f" hold_worst_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-20s %10d"   overflow       $overflow]
puts $summary [format "%-20s %10d"   over_tracks    $over_tracks]
close $summary

# Detailed routing starts only on a route within its tracks and with setup
# missed by less than 5% of the period.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_worst < -0.05 * [get_property [get_clocks clk] period]} {
    error "global_route.tcl: setup missed by [format %.1f [expr {-$setup_worst}]] ps on the global routes"
}
if {$over_tracks} {
    error "global_route.tcl: $over_tracks wires over the tracks of their gcell edges, see $out/congestion_route.rpt"
}
write_db $::env(OUT_DB)
