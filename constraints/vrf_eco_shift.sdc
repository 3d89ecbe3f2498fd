# =============================================================================
# vrf_eco_shift.sdc  Release 1.6 top, scan shift mode
# =============================================================================

source [file join [file dirname [info script]] vrf_shift.sdc]
source [file join [file dirname [info script]] vrf_eco_registers.sdc]
