# =============================================================================
# vrf_eco.toml  Sign-off configuration of the release 1.6 top
# =============================================================================

include = ["signoff/vrf.limits.toml", "signoff/vrf_layout.toml"]
design  = "designs/vrf_eco.json"

# The patched RTL's netlist is the reference of the equivalence check.
[files]
synth = "build/eco/synth/vrf.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# The OVF registers are spare flops, named in the constraints by the
# registers they hold.
[[mode]]
name = "func"
sdc  = ["constraints/vrf_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_eco_shift.sdc"]

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------
# Release 1.5's signed-off top is the start. Spare inputs move from their
# tie nets and only the changed nets are routed again.
[frozen]
start = "build/vrf/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# Targets from the binding table (Tineola-VRF Implementation Plan, section 11)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 105
