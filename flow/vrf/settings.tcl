# =============================================================================
# settings.tcl  Top layers, cells and wire values
# =============================================================================

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M2-M7

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# The tiny cells crowd the pins, plain flops would break the chains, and the
# clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Hold delay cells
# The kit's hold buffers give two to three times the delay of a BUFx2 in
# the same area. The list above bars them with the tiny cells, and hold
# repair alone frees them, since their weak drive would slow any path that
# setup repair or sizing gave them.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

set trunk_cell  BUFx12f_ASAP7_75t_L
set delay_cell  BUFx4f_ASAP7_75t_L
# Each Vt's implant needs fill of its own next to its cells.
set fill_cells  {FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                 DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
                 FILLERxp5_ASAP7_75t_L
                 FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                 DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
                 FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# The platform prices clock wires at about 51 ohm/um, where the M5 that
# carries them has 19, so the estimate takes M5.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set setup_margin 20
set hold_margin  10
# The ECO stage repairs hold at FF on the flow's extraction. Sign-off's
# extraction read the repaired top's hold endpoints up to 6.6 ps worse (the
# largest gap over 5,643 endpoints within 60 ps), and the ECO's own routes
# took 0.4 ps more, so 8 ps covers both.
set eco_hold_margin 8

# The routed top keeps a hold buffer only where its path needs it with the
# trim margin, and mends endpoints that its new routes leave below the floor.
# On the routed top the flow's timer read hold on register paths at most
# 9.4 ps above sign-off, and on paths from input ports 12.6 ps above it on
# average and 18.9 ps at most, since it takes the port budgets' reference
# pins otherwise (run 032). Paths from input ports get the port allowance
# on top of the floor.
set trim_hold_margin 11
set trim_hold_floor  10
set trim_port_extra  10

# The lane banks' outputs that top registers capture hold for their budget
# in the lane bank's constraints (set_output_delay -min, with its hold
# uncertainty), and the top's side of those paths is repaired against it.
set lane_output_holds {perm_out_* 0 nfull* 0 err_* 0 inj_* 0}

# On the routed top the flow's timer read the top's side of these paths up
# to 10.0 ps above sign-off at SS and 6.4 ps above it at FF (run 035), so
# the ECO and trim stages hold the outputs that much earlier than the budget.
set lane_output_extra {SS 10 FF 7}

# The lane bank inputs from top registers are repaired against their setup
# budget on the top's side, from the grade's settings
source constraints/grade.sdc
set lane_input_setups {cfg_* cfg_ sched_* sched_ rst_n rst_n perm_wr_* perm_wr_}
set lane_setup_uncertainty 35

# The lane bank inputs with a positive hold budget (the lane bank's
# constraints, set_input_delay -min) are held to it on the top's side.
set lane_input_holds {rst_n 75 sched_* 40 cfg_* 25}
set lane_hold_uncertainty 8

# The top's side of every lane bank crossing keeps 10 ps of hold room
# (Implementation Plan, section 4.7). A repair with a smaller margin holds
# the lane bank outputs that much earlier in its view.
set top_side_hold_margin 10
