#==============================================================================
# broadcast.tcl : planned drivers and repeaters of the tile nets
#==============================================================================
# Each feeder bit reaches one pin on each of its two tiles through a
# polarity inverter, and each tile result reaches the capture register. The
# stock repair buffers such nets for slew with small cells. Here each net is
# sized from the wire's RC instead: its driver grows until the farthest pin
# meets the delay and slew aims, and only a net that no driver serves gets
# repeaters, evenly along the way to its farthest pin. The broadcast's
# repeaters are kept out of later repairs, which would plan the net anew.

#------------------------------------------------------------------------------
# Wire and cells
#------------------------------------------------------------------------------

# Resistance (kohm/um) and capacitance (fF/um) of a layer, from the kit's RC
# settings that the estimates use too.
proc layer_rc {layer} {
  set text [exec cat $::rc_script]
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
    error "broadcast: no RC for $layer in $::rc_script"
  }
  list [expr {double($r)}] [expr {double($c)}]
}

proc liberty_text {file} {
  set channel [open $file rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set data [zlib gunzip $data]
  }
  return $data
}

# Drive resistance (kohm) of a cell's output: the slope of its rise delay
# between two loads near the working point, at the input slew nearest 40 ps.
# Indices stand in the table or in its template.
proc drive_resistance {file cell {pin ""}} {
  set text [liberty_text $file]
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text where]} {
    error "broadcast: no $cell in $file"
  }
  set start [lindex $where 0]
  if {$pin ne ""} {
    set quoted [string map {[ \\[ ] \\]} $pin]
    if {![regexp -indices -start $start "pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)" $text where]} {
      error "broadcast: no pin $pin of $cell in $file"
    }
    set start [lindex $where 0]
  }
  if {![regexp -start $start {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text -> template body]} {
    error "broadcast: no rise table for $cell $pin in $file"
  }
  set fields {}
  foreach {match name text_fields} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    if {$name eq $template} { set fields $text_fields }
  }
  set indices [expr {[regexp {index_2} $body] ? $body : $fields}]
  if {![regexp {variable_1\s*:\s*(\w+)} $fields -> first]} {
    error "broadcast: no template $template for $cell $pin in $file"
  }
  regexp {index_1\s*\(\s*"([^"]+)"} $indices -> index_1
  regexp {index_2\s*\(\s*"([^"]+)"} $indices -> index_2
  regexp {values\s*\((.*?)\)\s*;} $body -> rows
  set index_1 [split [string map {" " ""} $index_1] ,]
  set index_2 [split [string map {" " ""} $index_2] ,]
  set rows    [lmap row [regexp -all -inline {"[^"]+"} $rows] { split [string map {"\"" "" " " ""} $row] , }]
  if {$first ne "input_net_transition"} {
    error "broadcast: the rise table of $cell $pin in $file is not by slew and load"
  }

  set row 0
  for {set index 0} {$index < [llength $index_1]} {incr index} {
    if {abs([lindex $index_1 $index] - 40) < abs([lindex $index_1 $row] - 40)} { set row $index }
  }
  set high 1
  while {$high < [llength $index_2] - 1 && [lindex $index_2 $high] < 10} { incr high }
  set low [expr {$high - 1}]
  set values [lindex $rows $row]
  expr {([lindex $values $high] - [lindex $values $low]) / ([lindex $index_2 $high] - [lindex $index_2 $low])}
}

proc library_of {master corner} {
  regexp {^(INV|BUF)} $master -> kind
  set flavour [dict get {L LVT R RVT SL SLVT} [regsub {.*_} $master {}]]
  set file [lsearch -inline [corner_libs $corner] *INVBUF_${flavour}_*]
  return $file
}

#------------------------------------------------------------------------------
# Nets
#------------------------------------------------------------------------------

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_capacitances($key)]} {
    set ::pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::pin_capacitances($key)
}

# Elmore delay and slew (ps) at the farthest pin of a driver of resistance
# drive (kohm) into a tree of total wire length (um) with load (fF) of pins.
proc net_delay {drive total farthest load pin_load r c} {
  set wire  [expr {$c * $total}]
  set delay [expr {$drive * ($wire + $load) + $r * $farthest * ($c * $farthest / 2.0 + $pin_load)}]
  list [expr {0.69 * $delay}] [expr {2.2 * $delay}]
}

#------------------------------------------------------------------------------
# Feeder drive
#------------------------------------------------------------------------------

# Each feeder copy serves the two tiles of one column, and its registers
# belong in the spine beside that column. The timing-driven placement can
# draw a register group towards its source instead (current_q of all four
# copies stood at x 263 to 272 um, up to 216 um from tiles 0 and 4). A group
# (one register of one copy) that drives its tiles' inverters directly and
# whose mean lies outside its tiles' column is moved sideways as a whole
# into the column's middle half. A group behind buffers that the placement
# added is left where it is.
proc pull_broadcast_registers {report} {
  global broadcast_pins tile_master
  set block  [ord::get_db_block]
  set groups {}
  set spans  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![llength [lmap pattern $broadcast_pins { if {[string match $pattern $pin]} { set pattern } else continue }]]} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
      set source [net_driver [[[$driver getInst] findITerm A] getNet]]
      if {$source eq "" || ![regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} continue
      set register [$source getInst]
      regsub {\\?\[\d+\\?\]\$.*$} [$register getName] {} group
      dict set groups $group [$register getName] 1
      dict lappend spans $group [$box xMin] [$box xMax]
    }
  }

  set moved_groups 0
  set moved 0
  dict for {group registers} $groups {
    set low   [tcl::mathfunc::min {*}[dict get $spans $group]]
    set high  [tcl::mathfunc::max {*}[dict get $spans $group]]
    set names [dict keys $registers]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [[$block findInst $name] getLocation] 0]}]
    }
    set mean  [expr {$sum / [llength $names]}]
    set width [expr {$high - $low}]
    set aim   [expr {min(max($mean, $low + $width / 4.0), $high - $width / 4.0)}]
    if {$mean >= $low && $mean <= $high} continue
    set shift [expr {round($aim - $mean)}]
    foreach name $names {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      incr moved
    }
    incr moved_groups
    report_line $report [format "broadcast      %s moved %.1f um into its tiles' column" \
      [string map {\\ ""} $group] [ord::dbu_to_microns $shift]]
  }
  report_line $report [format "broadcast      %d register groups outside their tiles' column, %d registers moved" \
    $moved_groups $moved]
}

# A feeder register has only QN, so each broadcast bit passes an inverter.
# Placed by wire length, the inverter lay up to 80 um from its register, and
# the register's weak output then drove that wire, where coupling added up
# to 160 ps. Each inverter is moved beside its register, so that the
# register sees a short net and the sized inverter drives the whole way,
# and the register takes the strongest scan flop, whose clock to output at
# SS is about 30 ps shorter than the smallest's.
proc pull_broadcast_inverters {report} {
  global broadcast_pins tile_master
  set block [ord::get_db_block]
  set moved 0
  set upsized 0
  set distance 0.0
  set inverters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![llength [lmap pattern $broadcast_pins { if {[string match $pattern $pin]} { set pattern } else continue }]]} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
      dict set inverters [[$driver getInst] getName] 1
    }
  }
  dict for {name unused} $inverters {
    set inverter [$block findInst $name]
    set source [net_driver [[$inverter findITerm A] getNet]]
    if {$source eq "" || ![regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} continue
    set register [$source getInst]
    lassign [$register getLocation] register_x register_y
    lassign [$inverter getLocation] inverter_x inverter_y
    set distance [expr {$distance + [ord::dbu_to_microns [expr {abs($register_x - $inverter_x) + abs($register_y - $inverter_y)}]]}]
    set master [[$register getMaster] getName]
    if {[regexp {^(SDFH)x[123](_ASAP7_75t_\w+)$} $master -> kind flavour]} {
      replace_cell [$register getName] ${kind}x4$flavour
      incr upsized
    }
    $inverter setLocation [expr {$register_x + [[$register getMaster] getWidth]}] $register_y
    incr moved
  }
  detailed_placement
  report_line $report [format "broadcast      %d inverters moved beside their registers, %.1f um away on average, %d registers upsized" \
    $moved [expr {$moved ? $distance / $moved : 0.0}] $upsized]
}

#------------------------------------------------------------------------------
# Plan
#------------------------------------------------------------------------------

# The repairs size a path by its whole slack, and the tiles' boundary
# paths are short, so they would shrink a planned driver until the tile
# pin misses its budget. A planned broadcast net and its sized driver are
# kept out of the repairs; a net of many pins, a select line, stays open to
# them, as do the result nets, which the repairs finish against the tile
# pins' layout holds.
proc hold_plan {net driver} {
  global broadcast_held_pins
  if {[llength [$net getITerms]] - 1 > $broadcast_held_pins} return
  set_dont_touch [get_nets [$net getName]]
  if {$driver} {
    set_dont_touch [get_cells [[[net_driver $net] getInst] getName]]
  }
}

proc plan_broadcast {report} {
  global broadcast_pins broadcast_results broadcast_layers broadcast_drivers broadcast_repeater \
         broadcast_delay broadcast_result_delay broadcast_slew broadcast_stage_delay broadcast_wire_factor tile_master
  set block [ord::get_db_block]

  # The wire's capacitance counts with the coupled timer's late factor on
  # its coupled share, so that a driver sized here keeps its aim under
  # coupling.
  set r 0.0
  set c 0.0
  foreach layer $broadcast_layers {
    lassign [layer_rc $layer] layer_r layer_c
    set r [expr {$r + $layer_r / [llength $broadcast_layers]}]
    set c [expr {$c + $broadcast_wire_factor * $layer_c / [llength $broadcast_layers]}]
  }
  set resistance {}
  foreach size $broadcast_drivers {
    foreach flavour {L R SL} {
      set cell INV${size}_ASAP7_75t_$flavour
      dict set resistance $cell [drive_resistance [library_of $cell SS] $cell]
    }
  }
  set repeater_drive [drive_resistance [library_of $broadcast_repeater SS] $broadcast_repeater]
  set repeater_load  [get_property [get_lib_pins */$broadcast_repeater/A] capacitance]
  report_line $report [format "broadcast      %s at %.4f kohm/um and %.3f fF/um, %s %.2f kohm" \
    [join $broadcast_layers /] $r $c $broadcast_repeater $repeater_drive]

  # The nets into the tiles' pins and out of their result pins, each with
  # its delay aim
  set tile_lib   [lindex [macro_libs SS] 0]
  set tile_drive [drive_resistance $tile_lib $tile_master [lindex $broadcast_results 0]]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} continue
      foreach pattern $broadcast_pins {
        if {[$iterm isInputSignal] && [string match $pattern $pin]} {
          dict set nets [[$iterm getNet] getName] $broadcast_delay
        }
      }
      if {[$iterm isOutputSignal] && [string match [lindex $broadcast_results 1] $pin]} {
        dict set nets [[$iterm getNet] getName] $broadcast_result_delay
      }
    }
  }
  report_line $report [format "broadcast      tile result pins %.2f kohm" $tile_drive]

  set counts {kept 0 sized 0 repeated 0 repeaters 0 missed 0}
  dict for {name aim} $nets {
    set net    [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set sizable [regexp {^INV(x\d+)_ASAP7_75t_(\w+)$} $master -> size flavour]
    if {!$sizable && $master ne $tile_master || [$inst isDoNotTouch]} {
      dict incr counts kept
      continue
    }

    # Tree of the driver and its pins, by its bounding box
    lassign [pin_point $driver] driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    set load 0.0
    set pin_load 0.0
    set farthest 0.0
    set far_pin {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
      set cap [pin_capacitance $iterm]
      set load [expr {$load + $cap}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set pin_load $cap
        set far_pin $iterm
      }
    }
    set total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Smallest driver that meets both aims; a tile's result pin keeps its
    # own drive.
    set chosen {}
    if {$sizable} {
      foreach candidate $broadcast_drivers {
        set cell INV${candidate}_ASAP7_75t_$flavour
        lassign [net_delay [dict get $resistance $cell] $total $farthest $load $pin_load $r $c] delay slew
        if {$delay <= $aim && $slew <= $broadcast_slew} {
          set chosen $cell
          break
        }
      }
    } else {
      lassign [net_delay $tile_drive $total $farthest $load $pin_load $r $c] delay slew
      if {$delay <= $aim && $slew <= $broadcast_slew} {
        set chosen $master
      }
    }
    if {$chosen ne ""} {
      if {$chosen ne $master} {
        replace_cell [$inst getName] $chosen
        dict incr counts sized
      } else {
        dict incr counts kept
      }
      if {$sizable} {
        hold_plan $net $sizable
      }
      continue
    }

    # No driver serves: repeaters at equal steps towards the farthest pin,
    # each driving the rest of the net, until the last stage meets the aims.
    if {$sizable} {
      replace_cell [$inst getName] INV[lindex $broadcast_drivers end]_ASAP7_75t_$flavour
    }
    # Inner stages drive the next repeater, the last one the net's pins,
    # and each repeater adds its own delay at no load. The count that meets
    # the aims, or else the fastest, is taken.
    lassign [pin_point $far_pin] far_x far_y
    set best {}
    for {set count 2} {$count <= 8} {incr count} {
      set share [expr {1.0 / $count}]
      lassign [net_delay $repeater_drive [expr {$total * $share}] [expr {$farthest * $share}] \
                 $repeater_load $repeater_load $r $c] inner inner_slew
      lassign [net_delay $repeater_drive [expr {$total * $share}] [expr {$farthest * $share}] \
                 $load $pin_load $r $c] last slew
      set count_delay [expr {($inner + $broadcast_stage_delay) * ($count - 1) + $last}]
      set count_slew  [expr {max($slew, $inner_slew)}]
      if {$best eq "" || $count_delay < [lindex $best 1]} {
        set best [list $count $count_delay $count_slew]
      }
      if {$count_slew <= $broadcast_slew && $count_delay <= $aim} {
        set best [list $count $count_delay $count_slew]
        break
      }
    }
    lassign $best stages delay slew
    set loads [lmap iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    set repeaters {}
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      set x [expr {$driver_x + ($far_x - $driver_x) * $stage / double($stages)}]
      set y [expr {$driver_y + ($far_y - $driver_y) * $stage / double($stages)}]
      set repeater [insert_buffer -buffer_cell $broadcast_repeater -load_pins [get_pins $loads] \
                      -location [list $x $y] -buffer_name broadcast_repeater -net_name broadcast]
      lappend repeaters $repeater
      set loads [list [get_full_name [get_pins -of_objects $repeater -filter "direction == input"]]]
      dict incr counts repeaters
    }
    if {$sizable} {
      foreach repeater $repeaters {
        set_dont_touch $repeater
        hold_plan [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] 0
      }
      hold_plan $net $sizable
    }
    dict incr counts repeated
    if {$delay > $aim || $slew > $broadcast_slew} {
      dict incr counts missed
    }
  }
  report_line $report [format "broadcast      %d nets: %d kept, %d drivers sized, %d with %d repeaters, %d over the aims" \
    [dict size $nets] [dict get $counts kept] [dict get $counts sized] [dict get $counts repeated] \
    [dict get $counts repeaters] [dict get $counts missed]]
}
