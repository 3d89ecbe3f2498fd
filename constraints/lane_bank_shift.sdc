# ============================================================================
# lane_bank_shift.sdc  Lane bank scan shift mode
# ============================================================================

# Grade
# The port budgets of the speed grade, which shift mode keeps
source constraints/grade.sdc

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift
# Shift mode holds the scan shift enable high, so every flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shared constraints
# Scan ports face top ports at 40% of the period: 0.5 x period + 55
set scan_delay 5055
source constraints/lane_bank_common.sdc

# Port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
