# ============================================================================
# placed_views.tcl  Netlist, DEF and SPEF of a level before sign-off
# ============================================================================

# Stand-ins for the final.v, final.def and CORNER.spef of sign-off, so the
# checks can run on a layout that sign-off has not seen. The parasitics are
# placement estimates, not extraction. The kit has one set of wire values,
# so every corner gets the same file.
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(IN_DB)

set out $::env(OUT_DIR)
file mkdir $out

# Netlist without the physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v
write_def $out/final.def

# Parasitics
set corners $::env(CORNERS)
set first   [lindex $corners 0]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/$first.spef
foreach corner [lrange $corners 1 end] {
    file copy -force $out/$first.spef $out/$corner.spef
}
