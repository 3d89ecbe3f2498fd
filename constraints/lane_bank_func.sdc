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
source constraints/lane_bank_common.sdc

# Port drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
