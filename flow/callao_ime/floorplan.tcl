#==============================================================================
# floorplan.tcl : top outline, tiles, window SRAMs and spine
#==============================================================================

source $level_dir/crossings.tcl

set report $out_dir/floorplan.rpt

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_near {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

#------------------------------------------------------------------------------
# Macros by master
#------------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  switch -- [[$inst getMaster] getName] \
    $tile_master { lappend tiles [$inst getName] } \
    $sram_master { lappend srams [$inst getName] }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 2 * $tile_columns} {
  error "floorplan: [llength $tiles] instances of $tile_master, expected [expr {2 * $tile_columns}]"
}

# Bank b of the raw copy faces bank b of the weighted copy.
set banks {}
foreach name $srams {
  if {![regexp {u_win_(raw|wgt)(\d+)} $name -> copy bank]} {
    error "floorplan: $name is no window bank"
  }
  dict set banks $bank $copy $name
}
set banks [lsort -integer -stride 2 -index 0 $banks]

lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height
lassign $sram_halo halo_x halo_y

#------------------------------------------------------------------------------
# Widths
#------------------------------------------------------------------------------

# Two rows of tiles, one column for each pair of tiles that share a copy of
# the broadcast registers: tile t in the north row, tile t + 4 below it.
set channel    [expr {floor($channel_max / $die_step_x) * $die_step_x}]
set die_width  [snap_up [expr {2 * $die_margin + $tile_columns * $tile_width + ($tile_columns - 1) * $channel}] $die_step_x]
set column_x   {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend column_x [expr {$die_margin + $column * ($tile_width + $channel)}]
}

# The SRAM pairs stand side by side in the middle of the spine, since the
# row feeder reads three of the four banks in every cycle. In a pair the
# raw bank is mirrored so that both pin edges face the feeder between them,
# which must hold rows wide enough to get taps beside the macros.
set feeder_min [expr {$feeder_rows + 2 * $halo_x}]
set facing     [snap_up [expr {$sram_width + $feeder_min}] $die_step_x]
set feeder     [expr {$facing - $sram_width}]
set pair_pitch [snap_up [expr {$facing + $sram_width + $pair_gap}] $die_step_x]
set pairs      [dict size $banks]
set row_span   [expr {($pairs - 1) * $pair_pitch + $facing + $sram_width}]
set left       [snap_near [expr {($die_width - $row_span) / 2}] $die_step_x]
set sram_x     {}
dict for {bank copies} $banks {
  dict set sram_x [dict get $copies raw] [list $left MY]
  dict set sram_x [dict get $copies wgt] [list [expr {$left + $facing}] R0]
  set left [expr {$left + $pair_pitch}]
}

#------------------------------------------------------------------------------
# Outline for a given spine
#------------------------------------------------------------------------------

proc build_outline {spine} {
  global die_width die_margin tile_width tile_height tile_columns tiles column_x
  global sram_x sram_height sram_lift die_step_y site tracks_tcl halo_x halo_y feeder_rows
  set spine_bottom [expr {$die_margin + $tile_height}]
  set die_height   [expr {2 * $die_margin + 2 * $tile_height + $spine}]

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
  source $tracks_tcl

  # The south row is mirrored about the x axis, so both rows face the spine.
  set index 0
  foreach name $tiles {
    set column [expr {$index % $tile_columns}]
    if {$index < $tile_columns} {
      set location [list [lindex $column_x $column] [expr {$spine_bottom + $spine}]]
      set orient R0
    } else {
      set location [list [lindex $column_x $column] $die_margin]
      set orient MX
    }
    place_macro -macro_name $name -location $location -orientation $orient
    incr index
  }

  set y [snap_near [expr {$spine_bottom + ($spine - $sram_height) / 2 + $sram_lift}] $die_step_y]
  dict for {name placement} $sram_x {
    lassign $placement x orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }

  # Cells stand in the spine only: rows under the tiles, in the channels and
  # in the margins go, and the rows beside each SRAM keep its halo.
  set spine_top [expr {$spine_bottom + $spine}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $spine_bottom + $halo_y - 1e-6 ||
        [ord::dbu_to_microns [$box yMax]] > $spine_top - $halo_y + 1e-6} {
      odb::dbRow_destroy $row
    }
  }
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $feeder_rows
  return $die_height
}

#------------------------------------------------------------------------------
# Spine height from the crossings
#------------------------------------------------------------------------------

# The spine's height moves no x, so a trial outline with its ports and a
# quick timing-driven placement gives every net its east-west extent. The
# nets are counted at each cut, and the cells are taken out again; the
# netlist is left as it is.
set spine [snap_up [expr {2 * $sram_height}] $die_step_y]
set trial_spine $spine
set die_height [build_outline $spine]
source $level_dir/pins.tcl
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
set nets [net_pin_positions]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
file delete $report

set cuts {}
dict for {name placement} $sram_x {
  lappend cuts [list $name [expr {[lindex $placement 0] + $sram_width / 2}]]
}
for {set column 0} {$column < $tile_columns} {incr column} {
  set x [lindex $column_x $column]
  lappend cuts [list "column $column" [expr {$x + $tile_width / 2}]]
  if {$column > 0} {
    lappend cuts [list "channel [expr {$column - 1}]" [expr {$x - $channel / 2}]]
  }
}
set cuts [lsort -real -index 1 $cuts]

set spine_macros [lmap name $srams { [ord::get_db_block] findInst $name }]
set layers [horizontal_layers {*}[split $signal_layers -]]
set rows   [crossing_table $nets $cuts $trial_spine $spine_macros $halo_y $layers $crossing_share]
set spine  [snap_up [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 4 }]] $die_step_y]

# A frozen outline keeps its spine whatever the trial placement asks for.
set derived_spine $spine
if {[info exists spine_frozen]} {
  set spine $spine_frozen
}

#------------------------------------------------------------------------------
# Final outline
#------------------------------------------------------------------------------

set die_height [build_outline $spine]

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set rows [crossing_table $nets $cuts $spine $spine_macros $halo_y $layers $crossing_share]
report_line $report [format "die            %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
report_line $report [format "tile           %.3f x %.3f um, channel %.3f um" $tile_width $tile_height $channel]
set sram_left [tcl::mathfunc::min {*}[lmap {name placement} $sram_x { lindex $placement 0 }]]
report_line $report [format "spine          %.3f um, SRAMs %.3f to %.3f um, feeder gap %.3f um" $spine \
  $sram_left [expr {$sram_left + $row_span}] $feeder]
report_line $report [format "nets counted   %d, after a trial placement, which asks for a spine of %.3f um" \
  [dict size $nets] $derived_spine]
report_crossings $report $rows $spine
