# ============================================================================
# lane_bank_func.sdc  Lane bank functional mode
# ============================================================================

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# Scan off
# Functional mode holds the scan shift enable low, so the flops take their
# functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Shared constraints
# Scan ports face top ports at 40% of the period: 0.5 x period + 55, moved
# from 643 to the top's measured side
set scan_delay 680
source constraints/lane_bank_common.sdc

# Port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
