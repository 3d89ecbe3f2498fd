# ============================================================================
# cut_resistance.tcl  Via resistances of the kit for extraction
# ============================================================================
# The technology LEF gives the cut layers no resistance, so extraction took
# every via as a short. The platform's RC settings give each cut layer's
# resistance; they are set on the technology's cut layers here before each
# extraction. Without them the top's clock tree read up to 45 ps faster at
# FF than sign-off reads it, and hold misses at the lane bank outputs went
# unrepaired (run 018). The script stops if a cut layer is not found or
# the settings give none.

proc set_cut_resistances {} {
    set path $::env(PLATFORM_DIR)/setRC.tcl
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count 0
    foreach {line layer kilohms} [regexp -all -inline -line {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([0-9.eE+-]+)} $text] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "cut_resistance.tcl: no cut layer $layer"
        }
        $tech_layer setResistance [expr {$kilohms * 1000.0}]
        incr count
    }
    if {$count < 8} {
        error "cut_resistance.tcl: $path gives $count cut resistances"
    }
    return $count
}
