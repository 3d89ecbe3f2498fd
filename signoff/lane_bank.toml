# =============================================================================
# lane_bank.toml  Sign-off configuration of the lane bank
# =============================================================================

include = "signoff/lane_bank.limits.toml"
design  = "designs/lane_bank.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit's own model of the register file ORs writes into the old contents.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.sv"]

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# Power is taken over the sustained conflict-free window of the workload run.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
