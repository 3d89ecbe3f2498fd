# =============================================================================
# vrf_func.sdc  Top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The core clock's period is the speed grade's.
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk  -period $grade_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional operation: the reset synchronizers are in the path and every scan
# flop and clock gate takes functional data.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vrf_common.sdc]
