# ============================================================================
# fill.tcl  Filler cells in every gap of the rows
# ============================================================================

source flow/common/open.tcl

# Each threshold voltage fills its own gaps
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
