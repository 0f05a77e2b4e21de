#==============================================================================
# crossings.tcl : east-west nets across the spine and its tracks
#==============================================================================
# The tiles block M1 to M6 and the top's M7 runs north-south, so every net
# whose pins lie on both sides of a vertical cut crosses it in the spine, on
# the horizontal layers. Counts are taken at the centre of each SRAM, each
# tile column and each channel.

#------------------------------------------------------------------------------
# Pins of each net
#------------------------------------------------------------------------------

proc pin_x {term} {
  set box [$term getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Returns {net {x ..}} for every net with two placed pins or more.
proc net_pin_positions {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] ne "NONE"} {
        lappend xs [pin_x $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        lappend xs [pin_x $bterm]
      }
    }
    if {[llength $xs] > 1} {
      dict set nets [$net getName] $xs
    }
  }
  return $nets
}

#------------------------------------------------------------------------------
# Counts and tracks
#------------------------------------------------------------------------------

proc count_crossings {nets cut} {
  set count 0
  dict for {name xs} $nets {
    if {[tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
      incr count
    }
  }
  return $count
}

# Horizontal signal layers of the routing range with their mean track pitch.
proc horizontal_layers {first last} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $first} { set inside 1 }
    if {$inside && [$layer getDirection] eq "HORIZONTAL"} {
      set grid [$block findTrackGrid $layer]
      set ys [$grid getGridY]
      set pitch [expr {[ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]] / ([llength $ys] - 1)}]
      lappend layers [list [$layer getName] $pitch $layer]
    }
    if {[$layer getName] eq $last} break
  }
  return $layers
}

# Height that each layer loses at the cut to macros standing in the spine,
# with their halo: {layer microns}.
proc blocked_height {cut spine_macros halo_y} {
  set lost {}
  foreach inst $spine_macros {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMin]] > $cut || [ord::dbu_to_microns [$box xMax]] < $cut} continue
    set height [expr {[ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]] + 2 * $halo_y}]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set name [[$obstruction getTechLayer] getName]
      dict set lost $name [expr {max([expr {[dict exists $lost $name] ? [dict get $lost $name] : 0}], $height)}]
    }
  }
  return $lost
}

# Least spine height at which the crossings take no more than share of the
# horizontal tracks at this cut.
proc spine_height_for {crossings lost layers share} {
  set per_micron 0.0
  set blocked    0.0
  foreach layer $layers {
    lassign $layer name pitch
    set per_micron [expr {$per_micron + 1.0 / $pitch}]
    if {[dict exists $lost $name]} {
      set blocked [expr {$blocked + [dict get $lost $name] / $pitch}]
    }
  }
  expr {($crossings / $share + $blocked) / $per_micron}
}

proc track_count {height lost layers} {
  set tracks 0.0
  foreach layer $layers {
    lassign $layer name pitch
    set free [expr {$height - ([dict exists $lost $name] ? [dict get $lost $name] : 0)}]
    set tracks [expr {$tracks + max(0.0, $free) / $pitch}]
  }
  return [expr {int($tracks)}]
}

# One line a cut: {label x crossings tracks needed_height}.
proc crossing_table {nets cuts spine_height spine_macros halo_y layers share} {
  set rows {}
  foreach cut $cuts {
    lassign $cut label x
    set lost      [blocked_height $x $spine_macros $halo_y]
    set crossings [count_crossings $nets $x]
    lappend rows [list $label $x $crossings [track_count $spine_height $lost $layers] \
                    [spine_height_for $crossings $lost $layers $share]]
  }
  return $rows
}

proc report_crossings {file rows spine_height} {
  report_line $file [format "%-18s %8s %9s %7s %6s %9s" cut x crossings tracks share "height um"]
  foreach row $rows {
    lassign $row label x crossings tracks needed
    report_line $file [format "%-18s %8.1f %9d %7d %5.0f%% %9.1f" $label $x $crossings $tracks \
                         [expr {100.0 * $crossings / max(1, $tracks)}] $needed]
  }
  report_line $file [format "at a spine of  %.2f um" $spine_height]
}
