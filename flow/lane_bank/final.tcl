# ============================================================================
# final.tcl  Routed database, DEF, netlist, parasitics and timing
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/cut_resistance.tcl

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# Parasitics of the routed wires, for both corners
puts "cut resistances set: [set_cut_resistances]"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
read_spef -corner SS $::env(OUT_SPEF)
read_spef -corner FF $::env(OUT_SPEF)

# Timing, setup at SS and hold at both corners
set out $::env(OUT_DIR)/reports
file mkdir $out
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_hold_FF.rpt
report_checks -path_delay min -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_hold_SS.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt

# Summary
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        incr fillers
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![$master isBlock]} {
            incr cells
        }
    }
}
set summary [open $out/final_summary.txt w]
foreach corner {SS FF} {
    puts $summary [format "%-20s %10.1f" setup_worst_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    puts $summary [format "%-20s %10.1f" hold_worst_${corner}_ps  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
puts $summary [format "%-20s %10.1f" setup_tns_ps   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10d"   cells          $cells]
puts $summary [format "%-20s %10d"   fillers        $fillers]
puts $summary [format "%-20s %10.1f" utilization_pct [expr {100 * $cell_area / $core_area}]]
close $summary
