# =============================================================================
# groute.tcl  Global route, congestion by region and timing
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/common/congestion.tcl

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set die     [$block getDieArea]
set reports $::env(REPORTS_DIR)
file delete $reports/groute_summary.rpt

proc to_um {value} { expr {$value / double($::dbu)} }

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# A quarter of each layer's tracks is kept back for pin access and the
# detailed router's detours. The route is kept with its overflow, so that
# the congestion report can be read by region.
set_global_routing_layer_adjustment M2-M7 0.25
congestion_route $reports/congestion_route.rpt -allow_congestion

# -----------------------------------------------------------------------------
# Congestion by region
# -----------------------------------------------------------------------------
# Each crowded gcell edge of the report counts to the region of its centre:
# inside a lane bank outline, one of the 30 um squares at the four lane bank
# corners that face the centre, the crossing of channel and spine, the rest
# of the channel or spine, or the strips.
set lane {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set lane [$inst getName] [$inst getBBox]
    }
}
set spine_from [to_um [[dict get $lane u_lane0] xMax]]
set spine_to   [to_um [[dict get $lane u_lane1] xMin]]
set channel_lo [to_um [[dict get $lane u_lane2] yMax]]
set channel_hi [to_um [[dict get $lane u_lane0] yMin]]
set corner     30.0

proc region_of {x y} {
    foreach {name box} $::lane {
        if {$x >= [to_um [$box xMin]] && $x <= [to_um [$box xMax]] && $y >= [to_um [$box yMin]] && $y <= [to_um [$box yMax]]} {
            set inside lane
        }
    }
    set near_x [expr {$x > $::spine_from - $::corner && $x < $::spine_to + $::corner}]
    set near_y [expr {$y > $::channel_lo - $::corner && $y < $::channel_hi + $::corner}]
    set in_spine   [expr {$x >= $::spine_from && $x <= $::spine_to}]
    set in_channel [expr {$y >= $::channel_lo && $y <= $::channel_hi}]
    if {$in_spine && $in_channel} {
        return crossing
    }
    if {[info exists inside]} {
        return [expr {$near_x && $near_y ? "lane, inner corner" : "lane, elsewhere"}]
    }
    if {$near_x && $near_y} {
        return [expr {$in_spine ? "spine, inner corner" : "channel, inner corner"}]
    }
    if {$in_spine} {
        return "spine, elsewhere"
    }
    if {$in_channel} {
        return "channel, elsewhere"
    }
    return strips
}

proc congestion_by_region {file} {
    set regions {}
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match excess x0 y0 x1 y1} [regexp -all -inline \
            {congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict incr regions $region $excess
        dict incr regions total $excess
    }
    return $regions
}

set overflow [congestion_by_region $reports/congestion_route.rpt]

# -----------------------------------------------------------------------------
# Timing on the global routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
timing_summary $reports/groute_summary.rpt "global route"

# No repair here. On these estimates hold read up to 50 ps worse than on
# the extracted routed layout, at every output port that a lane bank
# drives, and the repair's setup pass pads hold too: it put 7,500 buffers
# in. Setup and hold are repaired in the ECO stage on extracted wires.
timing_paths $reports/groute

set report [open $reports/congestion_regions.rpt w]
puts $report [format "%-24s %9s" region overflow]
dict for {region excess} $overflow {
    puts $report [format "%-24s %9d" $region $excess]
}
close $report

write_db $::env(OUT_DB)
