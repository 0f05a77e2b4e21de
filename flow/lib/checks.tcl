#==============================================================================
# checks.tcl : design checks that stop a stage
#==============================================================================
# Each check prints its finding, writes it to the report and returns the
# number of faults; the stage fails on any.

proc check_constrained {report} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  puts -nonewline $text
  set faults 0
  foreach {line count} [regexp -all -inline -line {There (?:are|is) (\d+) [^.]*\.} $text] {
    incr faults $count
  }
  report_line $report [format "unconstrained  %d" $faults]
  return $faults
}

proc check_macros {report} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  [$block getRows]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName] lies outside the core"
      incr faults
    }
    if {[llength $rows]} {
      set row [lindex $rows 0]
      set site [$row getSite]
      lassign [$row getOrigin] row_x row_y
      if {([$box xMin] - $row_x) % [$site getWidth] || ([$box yMin] - $row_y) % [$site getHeight]} {
        puts "macro [$inst getName] is off the site grid"
        incr faults
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  report_line $report [format "macros         %d, %d illegal" [llength $macros] $faults]
  return $faults
}

proc check_supplies {report} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
      puts "supply net [$net getName] has no grid or no pin"
      incr faults
    }
  }
  report_line $report [format "supply faults  %d" $faults]
  return $faults
}
