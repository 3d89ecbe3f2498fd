# =============================================================================
# lane_bank.toml  Sign-off configuration of the lane bank, 850 MHz grade
# =============================================================================

include = ["signoff/lane_bank.limits.toml", "signoff/lane_bank_layout.toml", "signoff/lane_bank_budgets_850.toml"]
design  = "designs/lane_bank.json"

# The speed grade that the constraints take (constraints/grade.sdc)
[vars]
grade = "850"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# Power is taken over the sustained conflict-free window of the workload run.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
