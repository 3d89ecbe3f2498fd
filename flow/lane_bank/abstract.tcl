# ============================================================================
# abstract.tcl  Lane bank LEF abstract for the top level
# ============================================================================

source flow/common/open.tcl

# Every layer up to M6 is closed over the block but for the pins, so the top
# routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
