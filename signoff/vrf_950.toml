# =============================================================================
# vrf_950.toml  Sign-off configuration of the top level, 950 MHz grade
# =============================================================================

include = ["signoff/vrf_950.limits.toml", "signoff/vrf_layout.toml", "signoff/vrf_modes.toml", "signoff/vrf_power_up.toml"]
design  = "designs/vrf_950.json"

# The speed grade that the constraints take (constraints/grade.sdc), the
# lane bank's timing views and its sign-off at that grade
[vars]
grade     = "950"
lane_libs = "build/lane_bank/views"
lane_run  = "lane_bank_950"

[files]
synth = "build/vrf/synth/vrf.v"
def   = "build/vrf/final.def"
gds   = "build/vrf/final.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# Power is taken over the sustained conflict-free window of the workload run.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
