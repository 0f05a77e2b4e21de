#==============================================================================
# pins.tcl : top ports on the edges, by interface
#==============================================================================
# The stream inputs enter on the north edge and the results, configuration
# and clocks leave on the south edge, each group centred over the middle
# channel. Their wires reach the spine down that channel and over the tiles
# on M7. Scan ports stand on the west and east edges beside the spine.

set slot_pitch  0.064
set group_gap   0.512
set side_keep   2.160

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Slots along one edge, alternating between two layers: {name offset layer}.
proc edge_slots {groups layers} {
  set slots {}
  set offset 0.0
  set index 0
  foreach names $groups {
    foreach name $names {
      lappend slots [list $name $offset [lindex $layers [expr {$index % 2}]]]
      set offset [expr {$offset + $::slot_pitch}]
      incr index
    }
    set offset [expr {$offset + $::group_gap}]
  }
  return $slots
}

proc slots_length {slots} {
  expr {[llength $slots] ? [lindex $slots end 1] : 0.0}
}

proc place_slots {slots edge start} {
  global die_width die_height
  foreach slot $slots {
    lassign $slot name offset layer
    set along [expr {$start + $offset}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

set placed {}
set middle_x [expr {[lindex $column_x [expr {$tile_columns / 2}]] - $channel / 2}]

#------------------------------------------------------------------------------
# North: reference and block streams
#------------------------------------------------------------------------------

# The two streams meet at the middle, where their intakes sit side by side.
set north {}
lappend north [concat {ref_ready ref_valid} [lreverse [port_names ref_data*]]]
lappend north [concat [port_names blk_data*] {blk_valid blk_ready}]
set slots [edge_slots $north $edge_layers]
place_slots $slots north [expr {$middle_x - [slots_length $slots] / 2}]
lappend placed {*}[join $north]

#------------------------------------------------------------------------------
# South: results, clocks and resets, configuration
#------------------------------------------------------------------------------

# The clock pins are neighbours at the middle, so that chip integration can
# hold their skew.
set south {}
lappend south [concat {res_valid res_ready} [lreverse [port_names res_data*]]]
lappend south {clk axil_clk rst_n axil_rst_n}
lappend south [port_names s_axil_*]
set slots [edge_slots $south $edge_layers]
set clock_offset [lindex [lsearch -inline -index 0 $slots clk] 1]
place_slots $slots south [expr {$middle_x - $clock_offset - $slot_pitch * 1.5}]
lappend placed {*}[join $south]

#------------------------------------------------------------------------------
# West and east: scan
#------------------------------------------------------------------------------

# A tile's scan port goes to the edge nearer its pin, the north row's at the
# top of the spine and the south row's at its foot. The top's own chains
# are cut into bands from west to east, so each band's ports take the
# nearer edge too, in the middle of the spine, with the scan enable.
set sides {west {upper {} centre {} lower {}} east {upper {} centre {} lower {}}}
foreach name [port_names scan_in*] {
  regexp {\[(\d+)\]} $name -> chain
  foreach port [list $name "scan_out\[$chain\]"] {
    set x {}
    set height centre
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq $tile_master} {
          set x [pin_x $pin]
          set height [expr {[[$pin getInst] getOrient] eq "MX" ? "lower" : "upper"}]
        }
      }
    }
    foreach domain $scan_domains {
      lassign $domain clock count most first
      if {$x eq "" && $chain >= $first && $chain < $first + $count} {
        set x [expr {$die_width * ($chain - $first + 0.5) / $count}]
      }
    }
    if {$x eq ""} {
      error "pins.tcl: $port reaches no tile and belongs to no chain of the top"
    }
    set side [expr {$x <= $die_width / 2 ? "west" : "east"}]
    dict set sides $side $height [concat [dict get $sides $side $height] [list $port]]
  }
}
dict set sides west centre [concat $scan_enable_port [dict get $sides west centre]]

set spine_bottom [expr {$die_margin + $tile_height}]
set spine_top    [expr {$spine_bottom + $spine}]
set side_count   0
foreach side {west east} {
  set upper  [edge_slots [list [dict get $sides $side upper]] $side_layers]
  set centre [edge_slots [list [dict get $sides $side centre]] $side_layers]
  set lower  [edge_slots [list [dict get $sides $side lower]] $side_layers]
  place_slots $upper  $side [expr {$spine_top - $side_keep - [slots_length $upper]}]
  place_slots $centre $side [expr {($spine_bottom + $spine_top - [slots_length $centre]) / 2}]
  place_slots $lower  $side [expr {$spine_bottom + $side_keep}]
  foreach slot [concat $upper $centre $lower] {
    lappend placed [lindex $slot 0]
    incr side_count
  }
}

#------------------------------------------------------------------------------
# Every port placed, on its side
#------------------------------------------------------------------------------

set faults {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $placed} {
    lappend faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set edge [expr {[$box yMax] == [[[ord::get_db_block] getDieArea] yMax] ? "north" :
                  [$box yMin] == 0 ? "south" : [$box xMin] == 0 ? "west" : "east"}]
  set allowed 0
  foreach pattern [dict get $port_sides $edge] {
    if {[string match $pattern $name]} { set allowed 1 }
  }
  if {!$allowed} {
    lappend faults "$name on the $edge edge"
  }
}
if {[llength $faults]} {
  error "pins.tcl: [join [lrange $faults 0 9] {, }]"
}
report_line $report [format "pins           %d: north %d, south %d, west and east %d" [llength $placed] \
  [llength [join $north]] [llength [join $south]] $side_count]
