# =============================================================================
# vrf_eco_registers.sdc  Release 1.6 registers on spare flops
# =============================================================================

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Each register of the OVF change is a spare flop of a west group on pclk.
set err_ovf_register    [get_cells spare_49_flop_1] ;# u_apb_regs.err_ovf
set irq_enable_register [get_cells spare_56_flop_1] ;# u_apb_regs.irq_enable[3]

# -----------------------------------------------------------------------------
# Error record crossing
# -----------------------------------------------------------------------------
# The record's count reaches OVF's set logic as it reaches ERR_COUNT, so it
# takes the same bound, and its hold check goes with the crossing's.
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to $err_ovf_register
set_false_path -hold -from [get_clocks clk] -to $err_ovf_register
