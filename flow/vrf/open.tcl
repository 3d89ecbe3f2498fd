# =============================================================================
# open.tcl  Top session at the slow and fast corners
# =============================================================================

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Setup is repaired at SS and hold at FF, so both corners stay loaded.
define_corners SS FF
foreach library $::env(LIB_FILES) {
    read_liberty -corner SS $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $library
}

read_db $::env(IN_DB)

# Behind the tree the port budgets count from the mean register arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
