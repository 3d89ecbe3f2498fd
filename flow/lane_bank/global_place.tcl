# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl

global_placement -timing_driven -density $place_density

write_db $::env(OUT_DB)
