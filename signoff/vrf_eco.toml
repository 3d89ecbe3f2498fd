# =============================================================================
# vrf_eco.toml  Sign-off configuration of the release 1.4 ECO top
# =============================================================================

include = ["signoff/vrf.limits.toml", "signoff/vrf_layout.toml", "signoff/vrf_eco_frozen.toml"]
design  = "designs/vrf_eco.json"

# The patched RTL's netlist is the reference of the equivalence check.
[files]
synth = "build/eco/synth/vrf.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------
# Bounds from the sizes of the changed cones (Implementation Plan, section
# 9.2). The [frozen] table is in vrf_eco_frozen.toml.
[[goal]]
figure = "cells_added"
max    = 260

[[goal]]
figure = "cells_removed"
max    = 246

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
