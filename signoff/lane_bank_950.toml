# =============================================================================
# lane_bank_950.toml  Sign-off configuration of the lane bank, 950 MHz grade
# =============================================================================

include = ["signoff/lane_bank_950.limits.toml", "signoff/lane_bank_layout.toml", "signoff/lane_bank_budgets_950.toml"]
design  = "designs/lane_bank_950.json"

# The speed grade that the constraints take (constraints/grade.sdc)
[vars]
grade = "950"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# Power is taken over the sustained conflict-free window of the workload run.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
