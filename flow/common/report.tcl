# ============================================================================
# report.tcl  Placed timing, area, congestion and supply drop
# ============================================================================

source flow/common/open.tcl
source $::env(SETTINGS)
source flow/common/congestion.tcl

set out $::env(OUT_DIR)
estimate_parasitics -placement

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_checks -path_delay max -from [all_inputs] -fields {slew cap fanout} -digits 1 > $out/setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 > $out/setup_outputs.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1 > $out/setup_registers.rpt
report_checks -path_delay max -group_path_count 1000 -slack_max 150 -format end > $out/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_failing_paths -format tsv -max_count 200 -file $out/failing_paths.tsv

# Congestion
congestion_route $out/congestion.rpt -allow_congestion

# Summary
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Overflow, summed over the crowded gcell edges of the congestion report
set overflow 0
set edges    0
set congestion [open $out/congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr overflow $excess
        incr edges
    }
}
close $congestion

# Static IR drop
# Each macro draws the power that the specification assumes, the cells the
# estimate at the default activity, and the supply enters at the top straps.
set supply $::env(SUPPLY_VOLTS)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER_W)
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set drop {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -fed_at_ports -voltage_file $out/ir_$net.csv
    set worst 0.0
    set csv [open $out/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, $net eq "VDD" ? $supply - $volts : $volts)}]
    }
    close $csv
    dict set drop $net [expr {100 * $worst / $supply}]
}

# Scan enable tree, level by level from the port
set level_nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
set levels  0
set repeaters 0
set widest  0
while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr repeaters
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level_nets $next
    incr levels
}

set summary [open $out/summary.txt w]
puts $summary [format "%-20s %10.1f" setup_wns_ps [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $summary [format "%-20s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10.1f" setup_worst_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %10.1f" hold_worst_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-20s %10.1f" hold_wns_ps  [expr {min(0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]]
puts $summary [format "%-20s %10d"   cells        $cells]
puts $summary [format "%-20s %10.1f" cell_area_um2 $cell_area]
puts $summary [format "%-20s %10.1f" macro_area_um2 $macro_area]
puts $summary [format "%-20s %10.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-20s %10d"   overflow     $overflow]
puts $summary [format "%-20s %10d"   crowded_edges $edges]
puts $summary [format "%-20s %10.2f" ir_vdd_pct   [dict get $drop VDD]]
puts $summary [format "%-20s %10.2f" ir_vss_pct   [dict get $drop VSS]]
puts $summary [format "%-20s %10d"   scan_en_levels $levels]
puts $summary [format "%-20s %10d"   scan_en_buffers $repeaters]
puts $summary [format "%-20s %10d"   scan_en_fanout $widest]
close $summary
