# =============================================================================
# vrf_eco_func.sdc  Release 1.6 top, functional mode
# =============================================================================

source [file join [file dirname [info script]] vrf_func.sdc]
source [file join [file dirname [info script]] vrf_eco_registers.sdc]
