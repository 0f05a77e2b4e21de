#==============================================================================
# grid.tcl : top power grid, M1 to M9
#==============================================================================
# M8 and M9 carry the supply across the die from the bumps. M7 lands on the
# tiles' M6 pins and on the spine's M5 and M6 straps, which feed the cell
# rails and the SRAMs' M4 pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $::strap_width $layer] \
    -pitch [dict get $::strap_pitch $layer] -offset [expr {[dict get $::strap_pitch $layer] / 4}] \
    -extend_to_boundary
}

#------------------------------------------------------------------------------
# Spine and die
#------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  strap top $layer
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

#------------------------------------------------------------------------------
# Tiles
#------------------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------

# The SRAM's supply pins are M4 bars across its width, reached by M5 straps
# over the macro.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid srams -layer M5 -width [dict get $strap_width M5] \
  -pitch [dict get $strap_pitch M5] -offset [expr {[dict get $strap_pitch M5] / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

report_line $report [format "grid           M9 pins, straps %s" [join [dict keys $strap_pitch] {, }]]
