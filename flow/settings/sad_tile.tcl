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
set setup_margin      5
set hold_margin       5

# Sign-off wants a buffer at each switching port.
set port_buffer       BUFx2_ASAP7_75t_L

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, as the platform sets it.
set route_adjustment  0.25

# Detailed routing starts only from a global route whose worst setup slack
# at the slow corner is at least this.
set route_wns_limit   -10

#------------------------------------------------------------------------------
# Layout stream
#------------------------------------------------------------------------------

set klayout_tech      $platform_dir/KLayout/asap7.lyt
set cell_gds          [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_ ${tag} _220121a.gds }]
