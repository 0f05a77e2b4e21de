#==============================================================================
# coupling.tcl : laypnr's crosstalk timing and coupling lists
#==============================================================================

# Couplings are kept by pairs of nets, so that the neighbours of a net can
# be listed. The timer still gets each net's whole capacitance.
proc extract_with_couplings {rules} {
  extract_parasitics -for_timing -pairs -ext_model_file $rules
}

# Timer states: plain (no aim, as the sign-off times), control (the
# repairs' aim with its crosstalk terms off) and coupled (crosstalk terms
# on), each from the flow's coupled_timer setting. The aim's fitted terms
# stay off in both aimed states, so that control times exactly as plain and
# coupled differs from it by crosstalk alone; a factor of 1 times no
# crosstalk. The aim and its parts are kept in the database. Returns the
# aim and parts in force.
proc coupling_terms {state {factor ""}} {
  set timer $::coupled_timer
  if {$factor ne ""} {
    dict set timer coupling $factor
  }
  switch -- $state {
    plain {
      set_signoff_aim -off
      set_signoff_parts -reset
      set_signoff_parts -noise_cures [dict get $timer noise_cures]
    }
    control -
    coupled {
      set_signoff_aim -coupling [dict get $timer coupling] -ports [dict get $timer ports]
      set_signoff_parts -reset
      set_signoff_parts -layout [dict get $timer layout] -noise_cures [dict get $timer noise_cures] \
        -fitted_terms [dict get $timer fitted_terms] \
        -crosstalk_terms [expr {$state eq "coupled" ? [dict get $timer crosstalk_terms] : 0}]
    }
    default {
      error "unknown timer state $state"
    }
  }
  list aim [get_signoff_aim] parts [get_signoff_parts]
}

# Whether the timer counts crosstalk now, and whether the noise cures are
# off: {aimed 0|1 cures 0|1}
proc timer_settings {} {
  set parts [get_signoff_parts]
  set cures [expr {[dict exists $parts -noise_cures] ? [dict get $parts -noise_cures] : 1}]
  list aimed [expr {[llength [get_signoff_aim]] > 0}] cures $cures
}

# Totals over the design: {nets listed wire_ff coupled_ff unnamed_ff}
proc design_couplings {} {
  with_output_to_variable text { report_net_couplings -digits 3 }
  if {![regexp {(\d+) of (\d+) nets have their couplings listed} $text -> listed nets] ||
      ![regexp {Wires have ([0-9]+\.?[0-9]*) fF, coupled ([0-9]+\.?[0-9]*), unnamed ([0-9]+\.?[0-9]*)} $text -> wire coupled unnamed]} {
    error "cannot parse the design's coupling totals: [string range $text 0 200]"
  }
  list $nets $listed $wire $coupled $unnamed
}

# Wire capacitance of one net and its neighbours, largest coupling first:
# {wire_ff coupled_ff unnamed_ff {{net ff} ...}}. Unnamed couplings go to
# metal of no net, such as the supply grid and obstructions.
proc net_couplings {net count} {
  with_output_to_variable text { report_net_couplings -digits 3 $net }
  set lines [split $text \n]
  set head [lsearch -inline -regexp $lines {^Net .*: [0-9.]+ fF, coupled}]
  if {![regexp {: ([0-9]+\.?[0-9]*) fF, coupled ([0-9]+\.?[0-9]*), unnamed ([0-9]+\.?[0-9]*)} $head -> wire coupled unnamed]} {
    error "cannot parse the couplings of [get_full_name $net]: [string range $text 0 200]"
  }
  set neighbours {}
  foreach line [lrange $lines [expr {[lsearch -exact $lines $head] + 1}] end] {
    if {[regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> name value]} {
      lappend neighbours [list $name $value]
    }
  }
  set neighbours [lsort -real -decreasing -index 1 $neighbours]
  list $wire $coupled $unnamed [lrange $neighbours 0 [expr {$count - 1}]]
}

# Parasitics with the couplings as capacitors between nets, for a SPEF
# file. The timer sees no wires after this until the file is read back.
proc write_coupled_parasitics {rules spef} {
  extract_parasitics -pairs -ext_model_file $rules
  write_spef $spef
}

# The aim and parts that the timer has now, as the database brought them.
proc timer_in_force {} {
  list aim [get_signoff_aim] parts [get_signoff_parts]
}
