# =============================================================================
# vrf_modes.toml  Top level modes of the base release
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vrf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_shift.sdc"]
