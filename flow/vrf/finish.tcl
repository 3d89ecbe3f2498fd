# =============================================================================
# finish.tcl  Fill, final database, views, timing and supply drop
# =============================================================================

source flow/vrf/open.tcl
source flow/vrf/settings.tcl
source flow/vrf/summary.tcl
source flow/vrf/feed_points.tcl
source flow/common/cut_resistance.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file delete $reports/final_summary.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches. The netlist
# leaves out the cells that have no function.
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(OUT_NETLIST)

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
puts "cut resistances set: [set_cut_resistances]"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(OUT_SPEF)
timing_summary $reports/final_summary.rpt "routed"
timing_paths $reports/final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -scenes SS -digits 1 >  $reports/final_clock.rpt
report_clock_skew -scenes FF -digits 1 >> $reports/final_clock.rpt

# -----------------------------------------------------------------------------
# Static supply drop
# -----------------------------------------------------------------------------
# The feed points are those that sign-off takes. Each lane bank draws the
# power given for it, the top's cells their estimate at the default
# activity. The platform gives M8 and M9 no resistance, which stops the
# analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(LANE_BANK_POWER_W)
    }
}
set supply $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set drop {}
foreach net {VDD VSS} {
    set sources $reports/feed_$net.txt
    set channel [open $sources w]
    foreach point [feed_points $net $::env(FEED_PITCH)] {
        puts $channel [format "%.3f, %.3f, 1.0, %.3f" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $channel
    analyze_power_grid -net $net -corner SS -vsrc $sources -voltage_file $reports/ir_$net.csv

    set worst 0.0
    set csv [open $reports/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, $net eq "VDD" ? $supply - $volts : $volts)}]
    }
    close $csv
    dict set drop $net [expr {100 * $worst / $supply}]
}

set report [open $reports/final_summary.rpt a]
puts $report [format "supply drop: VDD %.2f%%, VSS %.2f%% at %.2f V" [dict get $drop VDD] [dict get $drop VSS] $supply]
close $report
