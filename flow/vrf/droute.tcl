# =============================================================================
# droute.tcl  Detailed route
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl

set reports $::env(REPORTS_DIR)

# The global routes of the previous stage guide the router.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Violations left by the router, one entry each in its report
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
set report [open $reports/route.rpt w]
puts $report "router violations: $violations"
close $report

write_db $::env(OUT_DB)
