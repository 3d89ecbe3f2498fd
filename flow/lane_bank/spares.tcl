# ============================================================================
# spares.tcl  Spare cell groups of the lane bank
# ============================================================================

source flow/common/open.tcl
source flow/lane_bank/settings.tcl
source flow/common/spares.tcl

# Every group is full, its flops on the clock port's net
set clock [[[ord::get_db_block] findBTerm clk] getNet]
place_spares [list apply {{clock x y} {list $clock $clock}} $clock] [list apply {{x y} {return NULL}}]

write_db $::env(OUT_DB)
