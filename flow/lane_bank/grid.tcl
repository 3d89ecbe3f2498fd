# ============================================================================
# grid.tcl  Lane bank power grid to M6
# ============================================================================

source flow/common/open.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along the rows, M5 straps up and M6 straps across. The
# M6 straps are the block's supply pins, where the top's via stacks land.
# The M5 straps are wider and twice as dense as the kit's (0.12 um every
# 5.4 um), because they alone carry the macros' current down to their M4
# stripes and feed the rails of the crowded rows above the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The register files have their supply on M4 stripes across the macro. The
# core grid's M5 straps run over the macros and are joined to every stripe
# they cross. No further straps are added there, since M5 is the only
# vertical layer over the macros and their pin wires need it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(OUT_DB)
