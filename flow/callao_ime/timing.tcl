#==============================================================================
# timing.tcl : worst slack of every clock group by corner
#==============================================================================

# The top has two clocks, so the worst slack at a corner is the least over
# their path groups. Returns {corner {setup wns hold wns}}.
proc report_top_timing {file label} {
  set result {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side path} {setup max hold min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $path -format slack_only -digits 1 }
      set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
      set values [lmap {line value} $slacks { set value }]
      if {![llength $values]} {
        error "no $side slack at $corner"
      }
      set worst [tcl::mathfunc::min {*}$values]
      dict set result $corner $side $worst
      report_line $file [format "%-10s %-6s %-5s wns %8.1f ps" $label $corner $side $worst]
    }
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  regexp -line {^tns max (-?[0-9.]+)$} $text -> setup_tns
  with_output_to_variable text { report_tns -min -digits 1 }
  regexp -line {^tns min (-?[0-9.]+)$} $text -> hold_tns
  report_line $file [format "%-10s tns setup %s ps, hold %s ps" $label $setup_tns $hold_tns]
  return $result
}
