# ============================================================================
# detail_route.tcl  Detailed route on the global guides
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl

set report $::env(OUT_DIR)/route_drc.rpt
detailed_route -output_drc $report -verbose 1

# Markers left by the router
set markers 0
set drc [open $report]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
puts "detail_route.tcl: $markers markers left"
if {$markers} {
    error "detail_route.tcl: $markers markers left, see $report"
}

write_db $::env(OUT_DB)
