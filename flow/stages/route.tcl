#==============================================================================
# route.tcl : global route, repair, detailed route
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/extraction.tcl
source $::env(FLOW_HOOKS)/routed.tcl
source $::env(FLOW_HOOKS)/repair.tcl
source flow/lib/timer.tcl

read_db $in_dir/cts.odb
read_liberty_corners $repair_corners
read_constraints_on_tree $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/route.rpt
file delete $report

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# A route with overflow stops the stage here, with the crowded places in
# congestion.rpt.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
report_line $report "overflow       none"

estimate_parasitics -global_routing
time_with_coupling $report
report_coupled_and_plain $report "global"

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold_misses $hold_margin
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set timing [report_coupled_and_plain $report "repaired"]
report_stage_cells $report
check_placement

set wns [dict get $timing slow setup]
if {$wns < $route_wns_limit} {
  write_stage route_global
  error "route: setup slack $wns ps at the slow corner after global routing, below $route_wns_limit ps; no detailed route"
}

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

# The router cures antenna faults with bridges at its end. The kit has no
# antenna rules and no diode cell, so the check below is a guard for a
# rules file that gains them.
detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
report_line $report [format "antennas       %d" $antennas]

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_for_timing $rcx_rules
read_constraints_on_tree $flow_sdc
set timing [report_coupled_and_plain $report "routed"]

set short 0
foreach corner [dict keys $timing] {
  if {[dict get $timing $corner setup] < 0 || [dict get $timing $corner hold] < $hold_margin} { set short 1 }
}
if {$short} {
  unset_dont_use $hold_cells
  repair_routed_misses $setup_margin $hold_margin $rcx_rules $top_layer
  set_dont_use $hold_cells
  extract_for_timing $rcx_rules
  read_constraints_on_tree $flow_sdc
  report_coupled_and_plain $report "rerouted"
}

report_clock_skew -digits 1 > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_stage_cells $report

coupling_terms plain
report_stage_timing $report "plain"
write_verilog -remove_cells [list $tap_cell] $out_dir/route.v
write_stage route
