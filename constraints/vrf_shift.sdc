# =============================================================================
# vrf_shift.sdc  Top level, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The bounds below follow the speed grade's functional period.
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan mode bypasses the reset synchronizers, so the raw resets reach the
# registers directly and stay bounded by the reset exception below.
set_case_analysis 1 [get_ports scan_mode]
# Shift moves every chain one flop a cycle: the scan flops take SI and the
# clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vrf_common.sdc]
