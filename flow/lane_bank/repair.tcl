# ============================================================================
# repair.tcl  Setup and hold repair behind the clock tree
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/port_buffers.tcl

estimate_parasitics -placement
repair_design

# Setup at SS, hold at FF
# The hold margin leaves room for the extracted wires and for the top's flat
# timing, which reads hold inside the block a few ps worse.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization 60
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
