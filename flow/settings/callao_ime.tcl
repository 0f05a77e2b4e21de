#==============================================================================
# callao_ime.tcl : flow settings of the top level
#==============================================================================

set design_top         callao_ime
set flow_sdc           constraints/callao_ime_func.sdc
set level_dir          flow/callao_ime

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# The tile's views come from its own flow. TILE_VIEWS may point elsewhere,
# for instance at an abstract made before the tile is laid out.
set tile_master        sad_tile
set sram_master        fakeram_256x64
set tile_views         [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/sad_tile/views"}]
set macro_lefs         [list $tile_views/sad_tile.lef $lef_dir/fakeram_256x64.lef]

# The tile's views are named by corner role. The SRAM has a typical view
# only, which stands in at every corner.
proc macro_libs {corner} {
  set role [lindex $::corner_names [expr {[lsearch -exact $::corner_names $corner] - 1}]]
  list $::tile_views/sad_tile_$role.lib $::lib_dir/fakeram_256x64.lib
}

# Macro views join the kit's, so every stage reads them with the cells.
lappend cell_lefs {*}$macro_lefs
if {[info commands kit_corner_libs] eq ""} {
  rename corner_libs kit_corner_libs
  proc corner_libs {corner} {
    concat [kit_corner_libs $corner] [macro_libs $corner]
  }
}

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

set synth_corner       SS
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* DFFASRHQN*}

# Layout may size a scan flop to drive its wire, since a flop of the next
# size is one site wider and a buffer four. The other scan flops stay out.
set layout_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* DFFASRHQN*}
set clock_ports        {clk axil_clk}
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Tiles and the die keep to the tile's own steps, so that rows and tracks
# line up in mirrored copies too.
set die_step_x         0.432
set die_step_y         2.160
set die_margin         2.160
set channel_max        10.0
set tile_columns       4

# East-west nets may take half of the horizontal tracks at any cut of the
# spine. Cells fill a fifth of its rows, so the other half is enough for
# their own wiring, the grid's vias and the router's detours. Rows beside a
# macro need 14 um to get taps, which sets the feeder's width.
set crossing_share     0.50

# The outline is release 1.1's from release 1.2 on, by the frozen start, so
# the spine stays at 79.920 um and the trial's crossings are only reported.
set spine_frozen       79.920
set sram_halo          {1.080 1.080}
set feeder_rows        14.0
set pair_gap           2.160

# The SRAMs stand above the spine's centre line. The band below them carries
# the merge, the configuration and the wires of the south ports besides the
# crossings. With the SRAMs centred, global routing crowded that band alone.
set sram_lift          4.320

set port_sides         {north {ref_* blk_*} south {res_* clk axil_clk rst_n axil_rst_n s_axil_*}
                        west {scan_*} east {scan_*}}
set edge_layers        {M5 M7}
set side_layers        {M4 M6}
set pin_layers         {M4 M5 M6 M7}
set macro_orientations {R0 MX MY}

set signal_layers      M2-M7
set clock_layers       M4-M7
set top_layer          M7
set top_supply_layer   M9
set tap_distance       25

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# M8 and M9 carry the supply from the bump pads across the die, and at the
# sign-off's sheet resistance of those layers straps every 10.8 and 21.6 um
# dropped 2.05 % with the tiles at their own power (run 07). Straps of each
# rail every 5.4 um on both spread the current four and two times wider.
set strap_pitch        {M5 2.160 M6 8.640 M7 10.800 M8 5.400 M9 5.400}
set strap_width        {M5 0.216 M6 0.288 M7 0.544  M8 1.600  M9 1.600}
set cut_pitch          {M6 0.078 M8 0.114}
set upper_layer_rc     {M8 8.4e-3 M9 8.9e-3}
set supply_volts       0.63
set bump_pitch         50.4
set bump_size          16.0
set sram_power_mw      4.0
set ir_limit_pct       2.0

# The tile's own sign-off power at the typical corner (run 07), for the
# drop estimate at placement
set tile_power_mw      16.3

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# Chains 0 to 95 belong to the tiles. The top's own follow them, by clock:
# {clock chains most first}. The axil_clk chain shifts at half rate, so it
# holds half as many. The first synthesis has 5,325 flops on clk.
set scan_domains       {{clk 11 500 96} {axil_clk 1 250 107}}
set scan_column_width  2.160
set sync_first         {*first_stage*}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density      0.35

# Nets from the feeder's inverters into the tiles' pins, and from the tiles'
# result pins to the capture register. Their wires run on M4 and M5, the
# tiles' pins are on M5. A tile input may arrive 240 ps after the mean clock
# arrival: less a flop's 45 ps clock to output at SS and 5 % derate, 185 ps
# are left, of which the plan takes 150. A result has 200 ps, of which the
# select and setup take 50. Each of these nets is held to the 100 ps edge
# that the tile's own outputs keep.
set broadcast_pins         {row_* cur_* cfg_*}
set broadcast_results      {best_cost[0] best_*}
set broadcast_layers       {M4 M5}
set broadcast_drivers      {x1 x2 x3 x4 x5 x6 x8 x11 x13}
set broadcast_repeater     BUFx6f_ASAP7_75t_R
set broadcast_delay        50
set broadcast_result_delay 100
set broadcast_slew         100
set broadcast_stage_delay  20
# The plan counts the wire's capacitance once. A factor of 1.7, for the
# coupled share that the coupled timer counts twice, was tried in one run
# whose least-delay cure read the tile's clock mean wrongly, so its cost is
# not known; the routed recovery sizes up the drivers of the few pins that
# end over their share instead.
set broadcast_wire_factor  1.0
set broadcast_held_pins    4

# The split's least input delay of 20 ps at FF and 1 ps for the reroutes,
# cured at the end of the routed recovery. Held by path delays through the
# repairs, the least delay cost some 2,000 hold buffers, since the delay
# carries no clock pessimism removal and the tile's hold arc varies with
# slew.
set tile_pin_least         21

# The tile's input shares of section 10.6 at SS, which the routed recovery
# keeps 10 ps inside under coupling by sizing up the planned driver.
set tile_pin_shares        {row_y* 390 cur_valid 390 row_* 440 cur_* 440 cfg_* 440 rst_n 440}
set tile_pin_share_margin  10

# The tile's registers lie behind its clock pin by the mean that its views
# stage writes for each corner, 163 to 202 ps at SS and 100 to 122 ps at FF
# over the tile's layouts of release 1.4.
proc tile_clock_mean {role} {
  set file $::tile_views/sad_tile_$role.clock
  if {![file exists $file]} {
    error "no mean clock arrival of the tile in $file"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

# The axil_clk chain is trimmed first, since the floors' repairs time the
# paths between the two clocks.
proc level_eco_first {report} {
  source $::level_dir/balance.tcl
  balance_extracted $report
}

# Drivers are sized before the least delay is padded, since a larger
# driver brings the near pins earlier too.
proc level_eco {report} {
  source $::level_dir/tile_pins.tcl
  set sized [cure_tile_pin_latest $report $::rcx_rules $::tile_pin_shares $::tile_pin_share_margin \
               [tile_clock_mean slow] $::eco_rounds $::top_layer]
  report_line $report "tile latest    $sized drivers sized"
  set added [cure_tile_pin_least $report $::rcx_rules $::tile_pin_least [tile_clock_mean fast] \
               $::eco_static_buffer $::eco_rounds $::top_layer]
  report_line $report "tile least     $added buffers"
}

# The repairs after the clock tree leave about a thousand flops in SLVT,
# and at the same activity an SLVT flop burns about 1.16 times the power of
# an LVT one. The VT recovery above takes gates only, so once the ends meet
# both setup floors each SLVT flop with setup to spare is swapped to LVT,
# counted as 10 ps at its endpoint. The router's own power recovery took
# nothing here. The floors' repairs and the static hold cure then mend the
# ends that the swaps took under them.
set eco_flop_step 10

proc level_eco_last {report} {
  source $::level_dir/flops.tcl
  lassign $::setup_floors plain_setup coupled_setup
  lassign $::hold_floors plain_hold coupled_hold
  set slacks [dict create]
  foreach state {plain coupled} {
    coupling_terms $state
    dict set slacks $state [dict get [corner_slacks] slow setup]
  }
  if {[dict get $slacks plain] < $plain_setup || [dict get $slacks coupled] < $coupled_setup} {
    report_line $report "flop recovery  skipped: setup under a floor"
    return
  }
  begin_edits
  set kept [recover_flops $report $::setup_floors $::eco_flop_step $::eco_rounds]
  report_line $report "flop recovery  $kept flops to LVT"
  route_edits $::rcx_rules $::top_layer
  read_constraints_on_tree $::flow_sdc
  report_coupled_and_plain $report "flops"
  foreach state {coupled plain} setup [list $coupled_setup $plain_setup] hold [list $coupled_hold $plain_hold] {
    coupling_terms $state
    set corner [corner_slacks]
    if {[dict get $corner slow setup] < $setup || [dict get $corner fast hold] < $hold} {
      repair_routed_misses $setup $hold $::rcx_rules $::top_layer
      extract_with_couplings $::rcx_rules
      read_constraints_on_tree $::flow_sdc
      report_coupled_and_plain $report "$state floor again"
    }
  }
  set added [cure_static_hold $report $::rcx_rules $::eco_static_hold $::eco_static_buffer $::eco_rounds \
               $::top_layer $::out_dir/static.spef]
  report_line $report "static hold    $added buffers after the flop recovery"
}

# Layout holds of the tile pins (specification, section 10.6): the split's
# budget less the broadcast registers' 12 ps lag behind the tiles' mean and
# 28 ps of margin for inputs, less 40 ps of margin for results. tile_id is
# tied. A result's arc is read at the load that the tile's SDC gives.
set tile_pin_load          10
set tile_pin_holds         {row_y* 350 cur_valid 350 row_* 400 cur_* 400 cfg_* 400 rst_n 400 best_valid 460 best_* 400}

proc level_constraints {} {
  source $::level_dir/tile_pins.tcl
  puts "tile pins: [hold_tile_pins] held to the split"
}
set place_seed         1
set setup_margin_ps    0
set wns_limit_ps       -42

# Utilization counts the tiles and SRAMs as used area, and the die is set by
# the tiles, channels of at most channel_max and the spine's crossings. The
# spine's cells grow by a tenth with the tree and hold repair.
set util_target        0.75
set util_band          0.03
set place_to_final     1.10

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The tree is balanced against the insertion delay that the tile's timing
# views give for its clock pin. The SRAMs' clock pins are taken off before
# the tree is built and hung on its leaf nets after, since the tree builder
# would otherwise put them on a tree of their own with the tiles, far ahead
# of the registers.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root         BUFx12f_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     20
set clock_max_slew     50
set sram_clock_pin     clk
set sram_clock_buffer  BUFx12f_ASAP7_75t_L
set sram_clock_lead    2
set feeder_clock_gates {u_feeder.gen_copy*.u_*_gate.u_icg}
set feeder_clock_lead  1

# Each switching port has a buffer of its own. An input's buffer drives the
# wire into the spine, which switching neighbours slow by half again on a
# BUFx2, and repairs leave it as it is.
set port_buffer        BUFx4_ASAP7_75t_R

# Registers on port paths must lie within 5 % of the period of the mean
# arrival.
set port_register_spread 41.6

# The axil_clk registers' mean arrival is held 0 to port_register_spread
# after clk's at SS and FF, by buffers at its root, aimed at the middle.
# The clk tree is LVT buffers and wire. An LVT chain landed about 23 ps
# further from clk at SS than at FF, and run 20's SLVT chain of fixed
# length 15 ps nearer, so the SLVT chain's length and the mix of
# its flavours are trimmed to bring both corners to the aim. The routed
# trim changes flavours alone and keeps the guard to either edge.
set balance_buffer     BUFx4_ASAP7_75t_SL
set balance_flavours   {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set balance_reach      3
set balance_target     20.8
set balance_guard      5.0
set balance_most       40
set balance_inset      2.0
set balance_pitch      1.08

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# The repairs of the clock tree and routing stages time with coupling, so
# their hold margin is the coupled target of 5 ps and 1 ps for the
# reroutes. The routed recovery holds the plain floor.
set repair_corners     {slow fast}
set setup_margin       5
set hold_margin        6

# Coupling takes a fifth of the period on the broadcast, where the repair's
# default prices give up, and the spine has room for the cells.
# Plain setup after the coupled repairs, for the sign-off's target of 30 ps
# and the 1 to 2 ps by which the router's extraction reads it differently.
set plain_setup_margin      36

set repair_area_per_period  10
set repair_close_reachable  1
set repair_spend_slack      0

# Hold at the fast corner under the router's coupling-aware timing: the
# coupled target of 5 ps and 1 ps for the reroutes.
set coupled_hold_margin  6.0
set coupled_hold_buffer  BUFx4_ASAP7_75t_R
set coupled_hold_rounds  2

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# The limit holds coupled setup at the slow corner, which read 20 to 40 ps
# worse on global routes than after detailed routing, extraction and the
# routed repair. A global route at -70.1 ps reached -48.8 ps after them.
set route_adjustment   0.25
set route_wns_limit    -80

#------------------------------------------------------------------------------
# Layout stream
#------------------------------------------------------------------------------

# The tile's GDS joins the kit's cells. The SRAM model has no layout and
# stays an empty cell, as a black box.
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set tile_gds           [expr {[info exists ::env(TILE_GDS)] ? $::env(TILE_GDS) : "build/sad_tile/final/sad_tile.gds"}]
set cell_gds           [concat [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_ ${tag} _220121a.gds }] \
                         [list $tile_gds]]
set empty_cells        {fakeram_*}

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------

# Design case of a metal-only change in one unit: {reach_um gates flops}
set spare_cases          {{30 16 4}}

# One cluster: {role master tie}, LVT at the drives that the logic uses,
# each input tied low through tie cell 0 or 1 of its cluster.
set spare_cluster_roles {
  {inv_x1   INVx1_ASAP7_75t_L    0}
  {inv_x2   INVx2_ASAP7_75t_L    0}
  {nand2_x1 NAND2x1_ASAP7_75t_L  0}
  {nand2_x2 NAND2x2_ASAP7_75t_L  0}
  {nor2_x1  NOR2x1_ASAP7_75t_L   0}
  {nor2_x2  NOR2x2_ASAP7_75t_L   0}
  {aoi22    AOI22x1_ASAP7_75t_L  0}
  {buf      BUFx2_ASAP7_75t_L    0}
  {oai22    OAI22x1_ASAP7_75t_L  1}
  {xor2     XOR2x2_ASAP7_75t_L   1}
  {flop0    SDFHx1_ASAP7_75t_L   1}
  {flop1    SDFHx1_ASAP7_75t_L   1}
}
set spare_cluster_gates  10
set spare_cluster_flops  2

# Two clusters give four gates over the case, but no flop. A cluster that
# some cell needs with one of its flops used carries a reserve flop, on
# tie 0, since tie 1 drives the clock gate too.
set spare_reserve_roles {
  {flop_reserve SDFHx1_ASAP7_75t_L   0}
}
set spare_reserve_gates  0
set spare_reserve_flops  1
set spare_tie            TIELOx1_ASAP7_75t_L
set spare_clock_gate     ICGx1_ASAP7_75t_L

# Units by register name, first match first. Each unit gets a cluster of
# its own with a spare clock gate, and so do both ends of the spine.
set spare_regions {
  ref        {u_ref_intake.*}
  block      {u_block_intake.*}
  feeder0    {u_feeder.gen_copy\[0\]*}
  feeder1    {u_feeder.gen_copy\[1\]*}
  feeder2    {u_feeder.gen_copy\[2\]*}
  feeder3    {u_feeder.gen_copy\[3\]*}
  feeder     {u_feeder.*}
  merge      {u_merge.*}
  config     {u_config.*}
  window     {u_window.*}
  sequencer  {u_sequencer.*}
  reset      {u_reset.*}
  count      {u_result_count.*}
}
set spare_seed_regions   {ref 1 block 1 feeder0 1 feeder1 1 feeder2 1 feeder3 1 feeder 1 merge 1 config 1
                          window 1 sequencer 1 reset 1 count 1}
set spare_zones          {{west 0 40} {midwest 40 64} {mideast 345 369} {east 369 409.104}}

# The routed recovery's hold buffers at the tile pins and the repairs at
# the spine's ends stand where no cell stood at the spares stage (93 cells
# short in run 20), so the cover takes every placeable point of the spine.
set spare_places         1

# Sites keep clear of the SRAMs' sides, where the spine's crossings crowd
# the routing most.
set spare_margin         1.5
set spare_bin            1.0
set spare_site_step      2.0
set spare_keep_out       4.32
set spare_edge           1.0

#------------------------------------------------------------------------------
# Routed recovery
#------------------------------------------------------------------------------

# Floors that the recoveries keep, in ps: the sign-off's setup target of
# 30 ps and hold target of 8 ps, which the router's extraction read 1.4 ps
# under and 0.2 ps over the sign-off's on run 16, and the coupled targets
# of 0 and 5 ps, with 2 ps of setup and 1 ps of hold for the reroutes.
set eco_plain_setup    32
set eco_coupled_setup  2
set eco_plain_hold     9
set eco_coupled_hold   6
set eco_hold_guard     1.0
set eco_vt_slowdown    0.5
set eco_rounds         3
set eco_area_recovery  0
set eco_area_margin    0

# Hold repair alone takes none of the kit's delay cells at the top, whose
# spine has the room for buffers.
set hold_cells         {}

# Hold at the fast corner with the couplings left out, which the circuit
# simulation found the nearer bound on the top's input port nets: the
# coupled target of 5 ps and 1 ps for the reroutes.
set eco_static_hold    6
set eco_static_buffer  BUFx4_ASAP7_75t_R

# No floor of its own for paths from input ports. Flat timing counted them
# from the mean clock of every register, 12.5 ps earlier at FF than the
# top's own, and run 17 padded them to 20 ps for that. It now counts each
# port from the top's own registers, as the SDC does, and on run 18's
# layout those 20 ends had 8.1 to 17.6 ps of coupled hold without their
# buffers.
set eco_port_hold      {}

# Buffers of ports whose paths miss the coupled setup floor at the end are
# sized up to this cell (res_ready, 97 um from its logic). The port paths
# read up to 3 ps worse on the finished database than in this stage, so
# they get 6 ps more than the floor.
set eco_port_setup_buffer BUFx12f_ASAP7_75t_SL
set eco_port_setup_margin 6
