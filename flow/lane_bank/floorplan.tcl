# ============================================================================
# floorplan.tcl  Lane bank outline, rows and tracks
# ============================================================================

source flow/common/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Area of the scanned netlist
# ----------------------------------------------------------------------------
# Every flop that has a scan twin is counted at the twin's area, since the
# outline is sized before the swap.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze. The first full pass grew the cells
# from 2,906 um2 (synthesized, flops at their scan twins' area) to 3,683.5
# um2 routed with taps, tree and repair (27%), which gave 53.4% with the
# macros in this core (Implementation Plan, section 2.1). Before freeze the
# core was sized from the netlist by the rule of that section; the rule's
# figure is still reported beside the fixed one.
set growth      0.25
set utilization 0.53
set aspect      2.0
set site_width  0.054
set row_height  0.270
set sites       2806
set rows        281

set rule_area   [expr {(($cell_area + $scan_area) * (1 + $growth) + $macro_area) / $utilization}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------
# The lane bank is placed as drawn, mirrored and flipped. Pins stay on the
# M5 and M4 tracks of the top in all four orientations only if both die
# sides are an odd number of half pitches (0.024 um mod 0.048 um), so the
# upper and right margins are widened to that.
set margin_low 0.540
set core_low   $margin_low
proc mirror_size {inner low} {
    set size [expr {round(($inner + 2 * $low) * 1000)}]
    while {$size % 48 != 24} {
        incr size
    }
    return [expr {$size / 1000.0}]
}
set die_width  [mirror_size $core_width $margin_low]
set die_height [mirror_size $core_height $margin_low]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_low $core_low [expr {$core_low + $core_width}] [expr {$core_low + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Report
set report [open $::env(OUT_DIR)/floorplan.rpt w]
puts $report [format "%-24s %10.1f um2" "standard cells"         $cell_area]
puts $report [format "%-24s %10.1f um2" "scan flop growth"       $scan_area]
puts $report [format "%-24s %10.1f um2" "macros"                 $macro_area]
puts $report [format "%-24s %10.1f um2" "core, fixed at freeze"  [expr {$core_width * $core_height}]]
puts $report [format "%-24s %10.1f um2" "core by the sizing rule" $rule_area]
puts $report [format "%-24s %10.3f x %.3f um" "core size"        $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "die size"         $die_width $die_height]
puts $report [format "%-24s %10d x %d" "sites x rows"            $sites $rows]
puts $report [format "%-24s %10.1f %%" "utilization, scanned"    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $::env(OUT_DB)
