#==============================================================================
# repair.tcl : laypnr's repairs held to the library's limits
#==============================================================================

# laypnr's repairs also buffer nets into and over hardened blocks, and nets
# that switching neighbours may throw, for crosstalk. No limit of the
# specification asks for that, and at the top it took over 10,000 buffers.
# The setting is kept in the database, so later stages keep it.
proc limit_repairs_to_library {} {
  set_signoff_parts -noise_cures 0
}

# What setup repair may spend for time: the share of area that 1 % of the
# period is worth, whether ends within reach are closed when the worst one
# stays missed, and whether slack past the margin goes back for area.
# Kept in the database.
proc set_repair_prices {area_per_period close_reachable spend_slack} {
  set_opt_config -area_per_period $area_per_period -close_reachable $close_reachable \
    -spend_slack $spend_slack
}

# Timing repair that moves no cell, for the stages after the spares are
# placed, so that every cell keeps the spares that its place was given.
# Legalization still moves the cells that new ones crowd.
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves
}

# Hold repair that pads only the ends that miss the margin. Left to itself
# the repair also pads ends that meet it, and under the coupled timer that
# reserve comes on top of a margin that already holds the crosstalk.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
