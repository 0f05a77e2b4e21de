#==============================================================================
# crosstalk.tcl : hold at the fast corner with coupling timed
#==============================================================================

# Endpoints whose hold at the fast corner is under the margin once the
# timer counts coupling. The timer is left coupled.
proc coupled_hold_endpoints {rules margin} {
  extract_with_couplings $rules
  read_constraints_on_tree $::flow_sdc
  coupling_terms coupled
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  return $pins
}

# Each such endpoint gets a buffer of its own before its pin, a cure on
# that net alone, and the changes are placed and routed. Returns the
# buffers added.
proc cure_coupled_hold {report rules margin buffer rounds top_layer} {
  set added 0
  for {set round 1} {1} {incr round} {
    set pins [coupled_hold_endpoints $rules $margin]
    report_line $report [format "coupled hold   %d endpoints under %.1f ps at the fast corner" [llength $pins] $margin]
    if {![llength $pins] || $round > $rounds} break
    begin_edits
    foreach pin $pins {
      insert_hold_buffer $buffer $pin coupling_hold
      incr added
    }
    route_edits $rules $top_layer
  }
  extract_parasitics -for_timing -ext_model_file $rules
  read_constraints_on_tree $::flow_sdc
  report_line $report [format "coupled hold   %d buffers" $added]
  return $added
}
