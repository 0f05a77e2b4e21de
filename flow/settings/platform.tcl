#==============================================================================
# platform.tcl : ASAP7 kit files for every level
#==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

#------------------------------------------------------------------------------
# Threshold flavours
#------------------------------------------------------------------------------

# The first flavour gives the units, the taps and the fillers.
set vt_flavours  {LVT RVT SLVT}
set vt_tags      {L R SL}

#------------------------------------------------------------------------------
# Libraries by corner
#------------------------------------------------------------------------------

proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

set corner_names {slow SS fast FF typical TT}

#------------------------------------------------------------------------------
# Physical views
#------------------------------------------------------------------------------

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_ ${tag} _1x_220121a.lef }]
set rc_script  $platform_dir/setRC.tcl
set rcx_rules  $platform_dir/rcx_patterns.rules
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl

set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

#------------------------------------------------------------------------------
# Special cells
#------------------------------------------------------------------------------

set tap_cell      TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set filler_cells  {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                   DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Flop to scan flop, by drive strength. No scan flop has an asynchronous
# reset, so DFFASRHQN stays and is reported.
set scan_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set clock_gate_re {^ICGx}

#------------------------------------------------------------------------------
# Timer of the repairs
#------------------------------------------------------------------------------

# Repairs of both levels time as the coupling check does: a neighbour that
# switches the other way counts twice its coupling on a late edge and none
# on an early one. Port delays stay as the constraints give them (port
# factor 0), and the router's own layout parts, noise cures and fitted
# terms stay off.
set coupled_timer {coupling 2 ports 0 layout 0 noise_cures 0 fitted_terms 0 crosstalk_terms 1}
