# ============================================================================
# timing_view.tcl  Lane bank Liberty view of one corner
# ============================================================================

# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output. The SDC has no driving cells, which the
# model would otherwise count into every arc.
source flow/common/open.tcl
source flow/lane_bank/settings.tcl

if {[info exists ::env(IN_SPEF)]} {
    read_spef $::env(IN_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name lane_bank_$::env(CORNER) -cell_name lane_bank $::env(OUT_LIB)

# Register clock arrivals behind the pin
# The view's insertion delay is the latest arrival, about 10 ps above the
# mean that the top balances against, so the gap goes beside the view.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {![llength $arrivals]} {
    error "timing_view.tcl: no register clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set channel [open $::env(OUT_CLOCK) w]
puts $channel [format "registers %d mean_ps %.2f latest_ps %.2f mean_below_latest_ps %.2f" \
    [llength $arrivals] $mean $latest [expr {$latest - $mean}]]
close $channel
