# ============================================================================
# settings.tcl  Lane bank layers and cells for placement and repair
# ============================================================================

# Routing layers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Cells barred from repair
# The tiny cells crowd the pins, the flops without a scan twin would break
# the chains, and latches have no place in this design.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* DFF* DHL* DLL*}

# Placement density
set place_density 0.60

# Clock arrivals planned for the tree
if {[info exists ::env(CLOCK_PLAN)]} {
    source $::env(CLOCK_PLAN)
}
