# ============================================================================
# open.tcl  Libraries, design and constraints of a stage
# ============================================================================

set_thread_count $::env(THREADS)

# Libraries
# With FAST_LIB_FILES the session holds two corners, SS from LIB_FILES for
# setup and FF for hold.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners SS FF
    foreach library $::env(LIB_FILES) {
        read_liberty -corner SS $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner FF $library
    }
} else {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
}

# Design
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Constraints and wire values
# Behind a built tree the port budgets of the SDC take a reference pin near
# the mean register arrival, and the clocks are propagated.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
