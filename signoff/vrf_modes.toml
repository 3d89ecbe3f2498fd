# =============================================================================
# vrf_modes.toml  Top level modes, at the grade that the configuration names
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vrf_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_shift.sdc"]
vars = { GRADE = "$grade" }
