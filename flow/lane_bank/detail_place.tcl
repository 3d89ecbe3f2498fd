# ============================================================================
# detail_place.tcl  Repair, legal placement and the placed views
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl

# Chains in place
global_placement -timing_driven -incremental -density $place_density

# Slew, load and fan-out, with the scan enable tree
repair_design

# Legal placement
detailed_placement
check_placement -verbose

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
