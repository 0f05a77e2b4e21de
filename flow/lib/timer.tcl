#==============================================================================
# timer.tcl : plain and coupled timing of the repairs
#==============================================================================

source $::env(FLOW_HOOKS)/coupling.tcl

# Worst slack of each corner and side over every path group:
# {corner {setup wns hold wns}}
proc corner_slacks {} {
  set result {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side path} {setup max hold min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $path -format slack_only -digits 2 }
      set values [lmap {line value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] { set value }]
      if {![llength $values]} {
        error "no $side slack at $corner"
      }
      dict set result $corner $side [tcl::mathfunc::min {*}$values]
    }
  }
  return $result
}

# Repairs time with coupling from here on. Without its crosstalk terms the
# same state must time exactly as the plain timer, or the repairs would
# close more than coupling.
proc time_with_coupling {file} {
  coupling_terms plain
  set plain [corner_slacks]
  coupling_terms control
  set control [corner_slacks]
  dict for {corner sides} $plain {
    dict for {side slack} $sides {
      set other [dict get $control $corner $side]
      if {abs($other - $slack) > 0.05} {
        error "timer: without crosstalk terms the repairs' timer moved $side at $corner from $slack to $other ps"
      }
    }
  }
  set state [coupling_terms coupled]
  report_line $file [format "timer          coupled, aim {%s}, parts {%s}" [dict get $state aim] [dict get $state parts]]
  report_line $file "timer          without crosstalk terms it times as plain at every corner"
}

# Coupled and plain figures at one point of a stage; the timer is left
# coupled. Returns the coupled figures.
proc report_coupled_and_plain {file label} {
  coupling_terms plain
  set plain [corner_slacks]
  coupling_terms coupled
  set coupled [corner_slacks]
  dict for {corner sides} $coupled {
    foreach side {setup hold} {
      report_line $file [format "%-10s %-6s %-5s wns %8.1f ps coupled, %8.1f ps plain" $label $corner $side \
        [dict get $sides $side] [dict get $plain $corner $side]]
    }
  }
  return $coupled
}
