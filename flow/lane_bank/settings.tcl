# ============================================================================
# settings.tcl  Lane bank layers and cells for placement and repair
# ============================================================================

# Routing layers
# Only M2, where the cell pins are reached, keeps the usual reserve. M3 to
# M6 cross the macro band and its pin channels in long straight runs, with
# no cell pins to reach there, and M4 holds the short escapes from the
# macro and permute pins.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M6 0.15

# Cells barred from repair
# The tiny cells crowd the pins, the flops without a scan twin would break
# the chains, and latches have no place in this design. Flops and clock
# gates stay LVT, so that the clock arrivals and the shortest paths at FF
# do not follow the Vt mix.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* DFF* DHL* DLL* SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Hold delay cells
# The kit's hold buffers give two to three times the delay of a BUFx2 in
# the same area. The list above bars them with the tiny cells, and hold
# repair alone frees them, since their weak drive would slow any path that
# setup repair or sizing gave them.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# Clock wires
# The tree is routed on M5, whose resistance is under half the platform's
# estimate for clock wires.
set_wire_rc -clock -layer M5

# Placement density
set place_density 0.55

# Clock arrivals planned for the tree
if {[info exists ::env(CLOCK_PLAN)]} {
    source $::env(CLOCK_PLAN)
}
