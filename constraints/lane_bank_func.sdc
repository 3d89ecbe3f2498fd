# ============================================================================
# lane_bank_func.sdc  Lane bank functional mode
# ============================================================================

# Grade
# The period and the port budgets of the speed grade
source constraints/grade.sdc

# Clock
create_clock -name clk -period $grade_period [get_ports clk]

# Scan off
# Functional mode holds the scan shift enable low, so the flops take their
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Shared constraints
# Scan ports face top ports at 40% of the period: 0.5 x period + 55, moved
# by the grade's move to the top's measured side (680 at 850 MHz)
set scan_delay [dict get $grade_budget scan_]
source constraints/lane_bank_common.sdc

# Port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
