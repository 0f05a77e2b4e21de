#==============================================================================
# pins.tcl : tile pins on the edge that faces the spine
#==============================================================================
# Every pin is on the south edge. The top mirrors the south row about the x
# axis, so those copies face north, towards the same spine.

#------------------------------------------------------------------------------
# Order along the edge, west to east
#------------------------------------------------------------------------------

# Scan at both ends, control, the row samples (raw and weighted byte by byte,
# as the candidates read them), the clock, the current block and the block
# terms, then the results. The inputs from row_ to cfg_ are centred.
set groups {
  west   {scan_in* scan_en}
  west   {rst_n tile_id* row_valid row_y* row_strip*}
  centre {@samples}
  centre {clk}
  centre {cur_valid cur_data*}
  centre {cfg_lambda* cfg_bits_x* cfg_mvd_y0*}
  east   {best_*}
  east   {scan_out*}
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# row_raw and row_wgt alternate by sample of 8 bits.
proc sample_names {} {
  set raw [port_names row_raw*]
  set wgt [port_names row_wgt*]
  set names {}
  for {set bit 0} {$bit < [llength $raw]} {incr bit 8} {
    lappend names {*}[lrange $raw $bit [expr {$bit + 7}]] {*}[lrange $wgt $bit [expr {$bit + 7}]]
  }
  return $names
}

#------------------------------------------------------------------------------
# Slots
#------------------------------------------------------------------------------

# Neighbouring pins alternate between M5 and M3, two M5 tracks apart, so each
# layer keeps one free track between its pins. Groups are parted by a gap.
set slot_pitch  0.096
set group_gap   0.480
set corner_keep 2.000

set placed {}
set slots  {}
set x 0.0
foreach {side patterns} $groups {
  set names {}
  foreach pattern $patterns {
    if {$pattern eq "@samples"} {
      lappend names {*}[sample_names]
    } else {
      lappend names {*}[port_names $pattern]
    }
  }
  foreach name $names {
    if {$name in $placed} continue
    lappend placed $name
    lappend slots [list $name $x $side]
    set x [expr {$x + $slot_pitch}]
  }
  set x [expr {$x + $group_gap}]
}

set unplaced {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: no slot for [join $unplaced { }]"
}

# Centre the middle groups on the edge, then keep all clear of the corners.
set centre_slots [lsearch -all -inline -index 2 $slots centre]
set centre_mid   [expr {([lindex $centre_slots 0 1] + [lindex $centre_slots end 1]) / 2.0}]
set edge_length  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set offset       [expr {$edge_length / 2.0 - $centre_mid}]
set span_end     [expr {[lindex $slots end 1]}]
set offset       [expr {max($corner_keep, min($offset, $edge_length - $corner_keep - $span_end))}]
if {$span_end + 2 * $corner_keep > $edge_length} {
  error "pins.tcl: [llength $slots] pins need [format %.1f $span_end] um of a [format %.1f $edge_length] um edge"
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Each pin sits on the nearest track of its layer, at the die edge.
proc track_x {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridX] first second
  set pitch [expr {$second - $first}]
  set dbu   [ord::microns_to_dbu $x]
  ord::dbu_to_microns [expr {$first + round(double($dbu - $first) / $pitch) * $pitch}]
}

set pin_depth 0.192
set index 0
foreach slot $slots {
  lassign $slot name position
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set x [track_x $layer [expr {$offset + $position}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
  incr index
}

report_line $out_dir/floorplan.rpt [format "pins           %d on the %s edge, %.1f to %.1f um" \
  [llength $slots] $pin_edge $offset [expr {$offset + $span_end}]]
