# ============================================================================
# repair.tcl  Setup and hold repair behind the clock tree
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/port_buffers.tcl
source flow/common/hold_trim.tcl
source flow/common/scan_order.tcl

puts "repair.tcl: scan chains ordered by clock leaf: [order_chains_by_clock]"
estimate_parasitics -placement
repair_design

# Setup at SS, hold at FF
# The hold margin leaves room for the extracted wires and for the top's flat
# timing, which reads hold inside the block a few ps worse.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts "repair.tcl: port buffers made delay cells: [slow_port_buffers HB4xp67_ASAP7_75t_L 20 $::env(HOLD_MARGIN) 80]"
set hold_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization 60
set_dont_use $hold_cells
puts "repair.tcl: port buffers: [restore_port_buffers]"

detailed_placement
check_placement -verbose

# Slack by corner
estimate_parasitics -placement
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "repair.tcl: %s setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

write_db $::env(OUT_DB)
