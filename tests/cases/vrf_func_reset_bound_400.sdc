# ============================================================================
# vrf_func_reset_bound_400.sdc  Reset bound cut to 400 ps, for the fault cases
# ============================================================================

source constraints/vrf_func.sdc
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n presetn}]
