# ============================================================================
# synth.tcl  gatesyn synthesis of one level of the design
# ============================================================================

# Settings
# Each level is given by the environment. SYNTH_BLACKBOX names hardened
# partitions that stay instances (lane_bank at the top level).
set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]
set libraries  $env(SYNTH_LIBS)
set sdc        $env(SYNTH_SDC)
set out        $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Libraries
# Standard cells first, since the first library sets the units, macros last.
foreach library $libraries {
    read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Design
set options [list -top $top]
foreach module $blackboxes {
    lappend options -blackbox $module
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources

# Register rules
# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Every instantiated clock gate stays, even one whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesis
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results            > $out/results.rpt
report_estimate           > $out/estimate.rpt
report_cell_usage -flat   > $out/cells.rpt
report_design_area        > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record     $out/registers.tsv

# Netlist
write_netlist $out/$top.v
