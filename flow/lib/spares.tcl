#==============================================================================
# spares.tcl : spare cell clusters in the base layers
#==============================================================================

proc spare_um {value} {
  ord::dbu_to_microns $value
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_flop {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc spare_is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]
}

# Names are matched as the netlist writes them, without the database's
# escapes before brackets.
proc spare_region_of {name} {
  set name [string map {\\ {}} $name]
  foreach {region pattern} $::spare_regions {
    if {[string match $pattern $name]} { return $region }
  }
  return other
}

#------------------------------------------------------------------------------
# Logic that a change can touch
#------------------------------------------------------------------------------

# Cells from the clock ports up to the clock pins of flops, clock gates'
# outputs included, and the macros' clock pins.
proc spare_clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [spare_is_flop $master] || [dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# A buffer or inverter on a net that reaches a port of the level
proc spare_is_port_buffer {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

# Returns a dict of instance name to {x y region} for every cell that a
# change can touch. A flop's region follows its name, and a gate takes the
# region of the nearest flop that it feeds, or else of the cell that
# drives it.
proc spare_logic_cells {report} {
  set block  [ord::get_db_block]
  set clock  [spare_clock_cells]
  set logic  [dict create]
  set region [dict create]
  set queue  {}
  set skipped [dict create macro 0 physical 0 clock 0 port 0]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr skipped macro
    } elseif {[spare_is_physical $master] || [string match spare_* $name]} {
      dict incr skipped physical
    } elseif {[dict exists $clock $name]} {
      dict incr skipped clock
    } elseif {[spare_is_port_buffer $inst]} {
      dict incr skipped port
    } else {
      dict set logic $name $inst
      if {[spare_is_flop $master]} {
        dict set region $name [spare_region_of $name]
        lappend queue $inst
      }
    }
  }

  # Back from the flops through the gates, a level at a time
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set own [dict get $region [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set name [[$driver getInst] getName]
          if {[dict exists $logic $name] && ![dict exists $region $name]} {
            dict set region $name $own
            lappend next [$driver getInst]
          }
        }
      }
    }
    set queue $next
  }

  # On from the named cells to the gates that only feed ports and macros
  set queue [lmap name [dict keys $region] { dict get $logic $name }]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set own [dict get $region [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set name [[$load getInst] getName]
          if {[dict exists $logic $name] && ![dict exists $region $name]} {
            dict set region $name $own
            lappend next [$load getInst]
          }
        }
      }
    }
    set queue $next
  }

  set cells [dict create]
  set unnamed 0
  dict for {name inst} $logic {
    if {[dict exists $region $name]} {
      set where [dict get $region $name]
    } else {
      set where other
      incr unnamed
    }
    dict set cells $name [concat [spare_centre $inst] $where]
  }
  report_line $report [format "logic cells    %d, left out: %d macros, %d physical, %d clock, %d port buffers" \
    [dict size $cells] [dict get $skipped macro] [dict get $skipped physical] [dict get $skipped clock] [dict get $skipped port]]
  report_line $report [format "unnamed        %d cells neither feed nor follow a named flop" $unnamed]
  return $cells
}

#------------------------------------------------------------------------------
# Rows and where a cluster may stand
#------------------------------------------------------------------------------

# One entry a row: {y x_min x_max orient site_width}, in um
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [spare_um [$box yMin]] [spare_um [$box xMin]] [spare_um [$box xMax]] \
      [$row getOrient] [spare_um [[$row getSite] getWidth]] [spare_um [$box dy]]]
  }
  lsort -real -index 0 $rows
}

# Macro boxes grown by the keep-out, in um
proc spare_macro_boxes {keep_out} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[spare_um [$box xMin]] - $keep_out}] [expr {[spare_um [$box yMin]] - $keep_out}] \
                        [expr {[spare_um [$box xMax]] + $keep_out}] [expr {[spare_um [$box yMax]] + $keep_out}]]
  }
  return $boxes
}

proc spare_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Points on a grid of the step that lie in a row, clear of the macros by
# the keep-out and of the row ends by the edge margin.
proc spare_candidates {rows step keep_out edge file} {
  set boxes [spare_macro_boxes $keep_out]
  set core  [[ord::get_db_block] getCoreArea]
  set out [open $file w]
  set count 0
  for {set y [expr {[spare_um [$core yMin]] + $edge}]} {$y <= [spare_um [$core yMax]] - $edge} {set y [expr {$y + $step}]} {
    for {set x [expr {[spare_um [$core xMin]] + $edge}]} {$x <= [spare_um [$core xMax]] - $edge} {set x [expr {$x + $step}]} {
      set inside 0
      foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient site height
        if {$y >= $row_y && $y < $row_y + $height && $x >= $row_x0 + $edge && $x <= $row_x1 - $edge} {
          set inside 1
          break
        }
      }
      if {$inside && ![spare_in_boxes $x $y $boxes]} {
        puts $out [format "%.3f %.3f" $x $y]
        incr count
      }
    }
  }
  close $out
  return $count
}

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Fixed cells and macros take their place in the rows before any spare.
proc spare_occupied {rows} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set x0 [spare_um [$box xMin]]
    set x1 [spare_um [$box xMax]]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    set index 0
    foreach row $rows {
      lassign $row row_y row_x0 row_x1 orient site height
      if {$row_y < $y1 && $row_y + $height > $y0} { dict lappend taken $index [list $x0 $x1] }
      incr index
    }
  }
  return $taken
}

proc spare_free {taken index x0 x1} {
  if {![dict exists $taken $index]} { return 1 }
  foreach span [dict get $taken $index] {
    lassign $span a b
    if {$x0 < $b - 1e-6 && $x1 > $a + 1e-6} { return 0 }
  }
  return 1
}

# Each cell of a cluster goes to the free legal place nearest the site, in
# the site's row or the rows beside it, and is locked there, so that the
# legalizer moves the logic around it and not the spare.
proc spare_place {inst x y rows taken_name} {
  upvar 1 $taken_name taken
  set width [spare_um [[$inst getMaster] getWidth]]
  set best {}
  set index 0
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site height
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 4 * $height} {
      incr index
      continue
    }
    set start [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / $site) * $site}]
    for {set k 0} {$k <= 160} {incr k} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $k * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $row_x0 || $x1 > $row_x1 || ![spare_free $taken $index $x0 $x1]} continue
        set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $x0 $row_y $orient]
        }
      }
      if {[llength $best] && $k * $site > [lindex $best 0]} break
    }
    incr index
  }
  if {![llength $best]} {
    error "spares: no free place in the rows near ($x, $y) for [$inst getName]"
  }
  lassign $best cost index x0 row_y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x0] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus LOCKED
  dict lappend taken $index [list $x0 [expr {$x0 + $width}]]
}

# Tie cell k drives every input of the roles given to it. Returns the
# cluster's instances.
proc spare_cluster {prefix roles clock_gates x y rows taken_name} {
  upvar 1 $taken_name taken
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set insts {}
  set ties  {}
  foreach role $roles {
    lassign $role name master tie
    while {[llength $ties] <= $tie} {
      set index [llength $ties]
      set cell [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie$index]
      set net  [odb::dbNet_create $block ${prefix}_low$index]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      lappend ties $net
      lappend insts $cell
    }
  }
  for {set k 0} {$k < $clock_gates} {incr k} {
    lappend roles [list icg$k $::spare_clock_gate [expr {[llength $ties] - 1}]]
  }
  foreach role $roles {
    lassign $role name master tie
    set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [lindex $ties $tie] }
    }
    lappend insts $cell
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach cell [lsort -command spare_wider $insts] {
    spare_place $cell $x $y $rows taken
    $cell setDoNotTouch 1
  }
  return $insts
}

proc spare_wider {a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}
