#==============================================================================
# grid.tcl : tile power grid, M1 to M6
#==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the tile's supply pins; the top lands its M7 on them.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

#------------------------------------------------------------------------------
# Rails
#------------------------------------------------------------------------------

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

#------------------------------------------------------------------------------
# Straps
#------------------------------------------------------------------------------

add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513

#------------------------------------------------------------------------------
# Vias
#------------------------------------------------------------------------------

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
