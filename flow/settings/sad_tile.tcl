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
# 0.0729 um2 larger as a scan flop, and 12% more for repair, hold buffers and
# the clock tree. That is 5160 um2 of cells, so 8323 um2 of core at 62%, or
# 91.2 um a side.
set synth_area        4198.3
set scan_area         409.3
set layout_growth     1.12
set util_target       0.62

# Steps of the die keep rows and the M2 and M4 tracks in place when the top
# mirrors the tile about the x axis.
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
