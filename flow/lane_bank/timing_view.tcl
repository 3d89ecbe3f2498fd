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
