#==============================================================================
# routed.tcl : laypnr's repair and wiring check on a routed design
#==============================================================================

# Repairs on extracted wires, routes the changes and takes back rounds that
# end worse.
proc repair_routed {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer]
}

# The same, but hold repair pads only the ends that miss the margin, so
# that ends that meet it keep what they have.
proc repair_routed_misses {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -top_routing_layer $top_layer]
}

# Opens, dead ends and rings in the wiring; returns the fault count.
proc wiring_faults {} {
  check_wiring
}

# Small edits on a routed design: begin_edits before them, route_edits
# after, which places the changed cells, routes the changed nets and
# extracts again.
proc begin_edits {} {
  follow_edits
}

proc route_edits {rules top_layer} {
  follow_edits -detailed -route_args [list -top_routing_layer $top_layer] -extract_args [list -ext_model_file $rules]
}
