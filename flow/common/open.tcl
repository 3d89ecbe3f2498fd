# ============================================================================
# open.tcl  Libraries, design and constraints of a stage
# ============================================================================

set_thread_count $::env(THREADS)

# Libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# Design
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# Constraints and wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
