#==============================================================================
# coupling.tcl : laypnr's crosstalk timing and coupling lists
#==============================================================================

# Couplings are kept by pairs of nets, so that the neighbours of a net can
# be listed. The timer still gets each net's whole capacitance.
proc extract_with_couplings {rules} {
  extract_parasitics -for_timing -pairs -ext_model_file $rules
}

# Timer states: plain (no aim, as the sign-off times), control (the aim
# with its crosstalk terms off) and coupled (crosstalk terms on). The aim's
# fitted terms stay off in both aimed states, so that control times exactly
# as plain and coupled differs from it by crosstalk alone; a factor of 1
# times no crosstalk. A part stays set when the aim ends, so plain timing
# puts back the parts that the database holds. Returns the aim and parts.
proc coupling_terms {state {factor 2}} {
  if {![info exists ::coupling_stored_parts]} {
    set ::coupling_stored_parts [get_signoff_parts]
  }
  switch -- $state {
    plain {
      set_signoff_aim -off
      set_signoff_parts -reset
      if {[llength $::coupling_stored_parts]} {
        set_signoff_parts {*}$::coupling_stored_parts
      }
    }
    control {
      set_signoff_aim -coupling $factor
      set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
    }
    coupled {
      set_signoff_aim -coupling $factor
      set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
    }
    default {
      error "unknown timer state $state"
    }
  }
  list aim [get_signoff_aim] parts [get_signoff_parts]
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
