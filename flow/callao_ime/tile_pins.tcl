#==============================================================================
# tile_pins.tcl : layout holds of the tile pins to the split
#==============================================================================

# The tile's boundary paths are short, so a top path through a tile pin
# meets the period long after the pin has missed its share of it, and the
# repairs would not see the miss. While the layout is built, every data
# pin of every tile is therefore held by a path delay of its own: from the
# launching register's clock pin to a tile input, and from a tile output
# to the capturing register, clock latency left out. The tile's view adds
# its setup arc at an input and its clock-to-output arc at an output, so
# each delay is corrected by that arc, read from the view at the slews that
# the plan aims for and, at an output, the load of the tile's own SDC.

#------------------------------------------------------------------------------
# Arcs of the tile's slow view
#------------------------------------------------------------------------------

proc nearest_index {values aim} {
  set best 0
  for {set index 0} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $aim) < abs([lindex $values $best] - $aim)} { set best $index }
  }
  return $best
}

proc table_value {text templates table row_aim column_aim} {
  set pattern [string cat $table {\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}}]
  if {![regexp $pattern $text -> template body]} {
    return {}
  }
  set indices [expr {[regexp {index_1} $body] ? $body : [dict get $templates $template]}]
  regexp {index_1\s*\(\s*"([^"]+)"} $indices -> index_1
  set index_2 {}
  regexp {index_2\s*\(\s*"([^"]+)"} $indices -> index_2
  regexp {values\s*\((.*?)\)\s*;} $body -> rows
  set rows [lmap row [regexp -all -inline {"[^"]+"} $rows] { split [string map {"\"" "" " " ""} $row] , }]
  set row [nearest_index [split [string map {" " ""} $index_1] ,] $row_aim]
  set column [expr {$index_2 eq "" ? 0 : [nearest_index [split [string map {" " ""} $index_2] ,] $column_aim]}]
  lindex $rows $row $column
}

# {pin value}: the setup arc of each input, the slower clock-to-output arc
# of each output with the late derate, in ps
proc tile_pin_arcs {file clock_slew data_slew load late_derate} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    dict set templates $name $body
  }

  set arcs {}
  set starts [regexp -all -indices -inline {pin\s*\(\s*"([^"]+)"\s*\)\s*\{} $text]
  for {set index 0} {$index < [llength $starts]} {incr index 2} {
    lassign [lindex $starts $index] first
    lassign [lindex $starts [expr {$index + 1}]] name_first name_last
    set next [lindex $starts [expr {$index + 2}] 0]
    set last [expr {$next eq "" ? [string length $text] : $next - 1}]
    set pin  [string range $text $name_first $name_last]
    set body [string range $text $first $last]
    foreach timing [lrange [split [string map {timing() \x01} $body] \x01] 1 end] {
      if {[regexp {timing_type\s*:\s*setup_rising} $timing]} {
        set values [lmap table {rise_constraint fall_constraint} { table_value $timing $templates $table $clock_slew $data_slew }]
        dict set arcs $pin [tcl::mathfunc::min {*}$values]
      } elseif {[regexp {timing_type\s*:\s*rising_edge} $timing]} {
        set values [lmap table {cell_rise cell_fall} { table_value $timing $templates $table $clock_slew $load }]
        dict set arcs $pin [expr {$late_derate * [tcl::mathfunc::max {*}$values]}]
      }
    }
  }
  return $arcs
}

#------------------------------------------------------------------------------
# Holds
#------------------------------------------------------------------------------

# tile_pin_holds lists {pattern delay} pairs. An input's delay runs from the
# launching register's clock pin, an output's to the capturing register's
# data pin with its setup.
proc hold_tile_pins {} {
  global tile_master tile_pin_holds broadcast_slew tile_pin_load
  set arcs [tile_pin_arcs [lindex [macro_libs SS] 0] 30 $broadcast_slew $tile_pin_load 1.05]
  set held 0
  foreach tile [get_cells -filter "ref_name == $tile_master" *] {
    foreach pin [get_pins -of_objects $tile] {
      set name [get_property $pin lib_pin_name]
      foreach {pattern delay} $tile_pin_holds {
        if {![string match $pattern $name]} continue
        # A pin that the view gives no arc carries no path, as
        # best_cost[19:16], which are always zero.
        if {![dict exists $arcs $name]} break
        if {[get_property $pin direction] eq "input"} {
          set_max_delay [expr {$delay + [dict get $arcs $name]}] -ignore_clock_latency -to $pin
        } else {
          set_max_delay [expr {$delay + [dict get $arcs $name]}] -ignore_clock_latency -through $pin
        }
        incr held
        break
      }
    }
  }
  return $held
}

#------------------------------------------------------------------------------
# Least input delay
#------------------------------------------------------------------------------

# The broadcast registers lead the tiles' mean at FF, so a bit to a near
# pin can arrive under the split's least delay, which the tile's hold arc,
# counted from its clock pin, does not show. Each input pin whose earliest
# arrival at FF lies under least after the tile's mean (its clock pin's edge,
# midway between early and late, plus fast_mean) gets a hold buffer right
# before it, on a branch of the planned net of its own, so that the far
# tile's pin, which sets the latest arrival, keeps its time. Returns the
# buffers added.
# {rise_early rise_late fall_early} of the clk edge at a pin at FF
proc fast_arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.-]+):} $text -> rise_early rise_late fall_early]} {
    return [list $rise_early $rise_late $fall_early]
  }
  return {}
}

proc cure_tile_pin_least {report rules least fast_mean buffer rounds top_layer} {
  global tile_master
  set added 0
  for {set round 1} {1} {incr round} {
    set pins {}
    set worst {}
    foreach tile [get_cells -filter "ref_name == $tile_master" *] {
      lassign [fast_arrival [get_pins [get_full_name $tile]/clk]] clock_early clock_late
      if {$clock_early eq ""} {
        error "tile_pins: no clock arrival at [get_full_name $tile]/clk at the fast corner"
      }
      set mean [expr {($clock_early + $clock_late) / 2.0 + $fast_mean}]
      foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![regexp {^(row_|cur_|cfg_|rst_n)} $name]} continue
        lassign [fast_arrival $pin] rise rise_late fall
        set early {}
        foreach value [list $rise $fall] {
          if {[string is double -strict $value]} { lappend early $value }
        }
        if {![llength $early]} continue
        set figure [expr {[tcl::mathfunc::min {*}$early] - $mean}]
        if {$worst eq "" || $figure < $worst} { set worst $figure }
        if {$figure < $least} { lappend pins [get_full_name $pin] }
      }
    }
    report_line $report [format "tile least     round %d: earliest %.1f ps after the tiles' mean, %d pins under %.1f ps" \
      $round $worst [llength $pins] $least]
    if {![llength $pins] || $round > $rounds} break
    begin_edits
    foreach pin $pins {
      set net  [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
      set held [$net isDoNotTouch]
      if {$held} { $net setDoNotTouch 0 }
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name tile_hold -net_name tile_hold
      if {$held} { $net setDoNotTouch 1 }
      incr added
    }
    route_edits $rules $top_layer
    read_constraints_on_tree $::flow_sdc
  }
  return $added
}

#------------------------------------------------------------------------------
# Latest input arrival
#------------------------------------------------------------------------------

# {rise_late fall_late} of the clk edge at a pin at SS
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.-]+):([-0-9.-]+)} $text -> rise_early rise_late fall_early fall_late]} {
    return [list $rise_early $rise_late $fall_late]
  }
  return {}
}

# The plan sizes each broadcast driver on estimates, and a few pins end
# over their share under coupling. The planned inverter of each such pin
# is sized up one step of the plan's drivers, round by round. Returns the
# drivers sized.
proc cure_tile_pin_latest {report rules shares margin slow_mean rounds top_layer} {
  global tile_master broadcast_drivers
  set sized 0
  for {set round 1} {1} {incr round} {
    coupling_terms coupled
    set drivers {}
    set worst {}
    foreach tile [get_cells -filter "ref_name == $tile_master" *] {
      lassign [slow_arrival [get_pins [get_full_name $tile]/clk]] clock_early clock_late
      if {$clock_early eq ""} {
        error "tile_pins: no clock arrival at [get_full_name $tile]/clk at the slow corner"
      }
      set mean [expr {($clock_early + $clock_late) / 2.0 + $slow_mean}]
      foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        set share {}
        foreach {pattern value} $shares {
          if {[string match $pattern $name]} { set share $value; break }
        }
        if {$share eq ""} continue
        lassign [slow_arrival $pin] rise_early rise fall
        set late {}
        foreach value [list $rise $fall] {
          if {[string is double -strict $value]} { lappend late $value }
        }
        if {![llength $late]} continue
        set over [expr {[tcl::mathfunc::max {*}$late] - $mean - ($share - $margin)}]
        if {$worst eq "" || $over > $worst} { set worst $over }
        if {$over <= 0} continue

        # The planned inverter: the driver of the pin's net, or of the net
        # before a hold buffer at the pin
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        for {set depth 0} {$depth < 3} {incr depth} {
          set driver {}
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
          }
          if {$driver eq "" || ![regexp {^(tile_hold|hold|static_hold)\d+$} [$driver getName]]} break
          set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && [regexp {^INV(x\d+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size flavour]} {
          set next [lsearch -exact $broadcast_drivers $size]
          if {$next >= 0 && $next < [llength $broadcast_drivers] - 1} {
            dict set drivers [$driver getName] INV[lindex $broadcast_drivers [expr {$next + 1}]]_ASAP7_75t_$flavour
          }
        }
      }
    }
    report_line $report [format "tile latest    round %d: worst %.1f ps over the share less %s ps, %d drivers to size" \
      $round $worst $margin [dict size $drivers]]
    if {![dict size $drivers] || $round > $rounds} break
    begin_edits
    dict for {name master} $drivers {
      set inst [[ord::get_db_block] findInst $name]
      set held [$inst isDoNotTouch]
      if {$held} { $inst setDoNotTouch 0 }
      replace_cell $name $master
      if {$held} { $inst setDoNotTouch 1 }
      incr sized
    }
    route_edits $rules $top_layer
    read_constraints_on_tree $::flow_sdc
  }
  return $sized
}
