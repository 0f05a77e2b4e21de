#==============================================================================
# sad_tile.tcl : flow settings of the SAD tile
#==============================================================================

set design_top        sad_tile
set flow_sdc          constraints/sad_tile_func.sdc
set level_dir         flow/sad_tile
set clock_ports       {clk}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

set synth_corner      SS
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* DFFASRHQN*}

# Layout may size a scan flop to drive its wire, since a flop of the next
# size is one site wider and a buffer four. The other scan flops stay out.
set layout_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* DFFASRHQN*}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# From the first synthesis of the tile: 4198.3 um2 with 5614 flops, each
# 0.0729 um2 larger as a scan flop. Repair, hold buffers and the clock tree
# add 7% once the chains follow the tree and inputs are held to their real
# least delay, so 4930 um2 of cells need 7952 um2 of core at 62%.
set synth_area        4198.3
set scan_area         409.3
set layout_growth     1.07
set util_target       0.62

# Steps of the die keep rows and the M2 and M4 tracks in place when the top
# mirrors the tile about the x axis. The routed tile must reach util_target
# and may stand above it by one die_step_y of core height, no more.
set core_margin       1.080
set die_step_x        0.432
set die_step_y        2.160

set pin_edge          bottom
set pin_layers        {M5 M3}
set signal_layers     M2-M6
set clock_layers      M4-M6
set top_layer         M6
set tap_distance      25
set keep_outs         {}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# At a 5.4 um M5 pitch the rails between straps alone dropped 0.93% at the
# placed power estimate (30 mW), against 1% for the tile; 2.7 um gives 0.5%.
set m5_strap_pitch    2.700
set m6_strap_pitch    5.400

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_column_width 1.500

# One entry a clock: its port, chains, most flops a chain, first scan port
set scan_domains      {{clk 12 500 0}}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density     0.70
set place_seed        1
set wns_limit_ps      -42

# Placed utilization, times what the tree and hold repair still add, must
# come within the band of the target.
set place_to_final    1.05
set util_band         0.05

set fanout_limit      20
set fanout_exempt     {}

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# LVT buffers on M5, whose 19 ohm/um is about a third of the platform's
# estimate for clock wires. The skew bound keeps the tree builder from
# spending skew on timing, so that every port register stays near the mean.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root        BUFx12f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_max_skew    20
set clock_max_slew    50

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Hold at the top reads a few ps worse than in the tile alone, though run 06
# read the same worst hold (+10.6 ps at FF) in the tile and in the top's flat
# timing.
set repair_corners    {slow fast}
set hold_margin       5

# Setup repair times with coupling, whose target is 0 ps, and keeps a
# reserve of its own for the wires to come, which leaves the routed tile
# about 20 ps above the target.
set setup_margin      0

# Hold repair alone takes the kit's delay cells, which give about twice the
# delay of a buffer of the same area. Setup repair would use them as buffers.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Coupled repairs grow the tile past its utilization band, so slack past
# the margin goes back for area.
set repair_area_per_period   1.2
set repair_close_reachable   0
set repair_spend_slack       1

# Sign-off wants a buffer at each switching port.
set port_buffer       BUFx2_ASAP7_75t_L

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, as the platform sets it.
set route_adjustment  0.25

# Detailed routing starts only from a global route whose worst setup slack
# at the slow corner is at least this. The routed repairs and the ECO's
# floors mend coupled misses of this size: run 20's tile stood at -13.1 ps
# at global route before its repair and at +9.3 ps after the ECO.
set route_wns_limit   -15

#------------------------------------------------------------------------------
# Layout stream
#------------------------------------------------------------------------------

set klayout_tech      $platform_dir/KLayout/asap7.lyt
set cell_gds          [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_ ${tag} _220121a.gds }]

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------

# Design cases of a metal-only change: {reach_um gates flops}, the reach as
# wire length from the logic that the change touches.
set spare_cases          {{15 8 1} {30 16 2}}

# One cluster serves the smaller case and two the larger: eight LVT gates
# at the drives that the logic uses and a scan flop, each input tied low
# through tie cell 0 or 1 of its cluster. {role master tie}
set spare_cluster_roles {
  {inv_x1   INVx1_ASAP7_75t_L    0}
  {inv_x2   INVx2_ASAP7_75t_L    0}
  {nand2_x1 NAND2x1_ASAP7_75t_L  0}
  {nand2_x2 NAND2x2_ASAP7_75t_L  0}
  {nor2_x1  NOR2x1_ASAP7_75t_L   0}
  {aoi22    AOI22x1_ASAP7_75t_L  0}
  {oai22    OAI22x1_ASAP7_75t_L  1}
  {xor2     XOR2x2_ASAP7_75t_L   1}
  {flop0    SDFHx1_ASAP7_75t_L   1}
}
set spare_cluster_gates  8
set spare_cluster_flops  1

# A cluster that some cell needs alone, with one of its spares used, carries
# a reserve of one more gate and flop, so that the cases still hold after
# the first metal-only change. Both go on tie 0, since tie 1 of the control
# cluster drives its two clock gates too.
set spare_reserve_roles {
  {inv_reserve  INVx1_ASAP7_75t_L    0}
  {flop_reserve SDFHx1_ASAP7_75t_L   0}
}
set spare_reserve_gates  1
set spare_reserve_flops  1
set spare_tie            TIELOx1_ASAP7_75t_L
set spare_clock_gate     ICGx1_ASAP7_75t_L

# Regions by register name, first match first. Each region gets a cluster
# of its own, and the control logic's carries two spare clock gates.
set spare_regions {
  sad      {g_column*}
  rate     {u_rate.*}
  result   {u_minimum.best_*}
  minimum  {u_minimum.*}
  store    {u_store.*}
  control  {u_control.*}
  control  {t[0-9]_*}
  control  {u_tag_gate.*}
  intake   {row_*_copy*}
  intake   {u_row_gate.*}
}
set spare_seed_regions   {control 2 sad 0 rate 0 minimum 0 result 0 store 0 intake 0}
set spare_zones          {}

# The tile's logic fills its core, so the cells that later stages add stand
# among the cells of the cover.
set spare_places         0

# A cluster spreads about 1.3 um about its site and the cover bins cells
# to 0.5 um, so the sites aim 1 um inside each reach. The stage then counts
# the spares within reach of every cell by its legal place. With 1 um bins
# a placement of release 1.4 left one cell short at 15 um, and a wider
# margin took nine more clusters.
set spare_margin         1.0
set spare_bin            0.5
set spare_site_step      2.0
set spare_keep_out       0.0
set spare_edge           1.0

#------------------------------------------------------------------------------
# Routed recovery
#------------------------------------------------------------------------------

# Floors that the recoveries keep, in ps: the sign-off's setup target of
# 20 ps and hold target of 5 ps, which the router's extraction read within
# 3.9 and 0.1 ps of it on run 16, and the coupled targets of 0 and 5 ps,
# with 1 ps of hold for the reroutes. The coupled setup floor keeps 22 ps,
# since in the flat design the couplings of the top's clock nets push the
# tile's own paths 15 to 30 ps more than the tile's session sees.
set eco_plain_setup    22
set eco_coupled_setup  22
set eco_plain_hold     6
set eco_coupled_hold   6
set eco_hold_guard     1.0
set eco_vt_slowdown    0.5
set eco_rounds         3

# The tile's area has a band of its own, so cells are also made smaller
# where coupled setup is above this margin. On the tile with spare
# reserves the recovery gave back nothing at margins of 2 to 25 ps, above
# the worst coupled slack of 2 ps, and 29 um2 at the coupled target of
# 0 ps; the floors' repair after it mends the worst ends again.
set eco_area_recovery  1
set eco_area_margin    0

# In the tile the circuit simulation put the hold push within the router's,
# so its coupled timing holds and the static bound is only reported.
set eco_static_hold    {}
set eco_static_buffer  {}
set eco_port_hold      {}
set eco_port_setup_buffer {}
set eco_port_setup_margin 0
