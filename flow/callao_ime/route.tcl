#==============================================================================
# route.tcl : top global route, repair, detailed route
#==============================================================================

source flow/lib/common.tcl
source $level_dir/timing.tcl
source $level_dir/balance.tcl
source $::env(FLOW_HOOKS)/routed.tcl
source flow/lib/timer.tcl
source $level_dir/crosstalk.tcl

read_db $in_dir/cts.odb
read_liberty_corners $repair_corners
read_constraints_on_tree $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/route.rpt
file delete $report

proc step_time {report label start} {
  report_line $report [format "%-14s %.1f min" $label [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Tracks wanted over the adjusted capacity, summed over the gcell edges of a
# congestion report.
proc report_overflow {report label file} {
  set text [expr {[file exists $file] ? [exec cat $file] : ""}]
  set edges 0
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr edges
    incr tracks $count
  }
  report_line $report [format "%-14s %d tracks over the adjusted capacity on %d gcell edges" $label $tracks $edges]
}

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# The crowded places go to congestion.rpt. Demand over the share of the
# tracks that the adjustment leaves is reported; a gcell edge with no free
# track stops global routing itself.
set start [clock milliseconds]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
step_time $report "global route" $start
report_overflow $report "overflow" $out_dir/congestion.rpt

estimate_parasitics -global_routing
time_with_coupling $report
report_coupled_and_plain $report "global"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/global_setup.rpt

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

# A planned broadcast net is held from the repairs so that they keep its
# sized driver. One that misses its tile pin's budget on the global routes
# is opened to them, since only a repair of its own can still meet it.
set opened_nets 0
set opened_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch]} continue
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  if {$worst >= 0.0} continue
  unset_dont_touch [get_nets [$net getName]]
  incr opened_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      unset_dont_touch [get_cells [[$iterm getInst] getName]]
      incr opened_cells
    }
  }
}
report_line $report [format "opened         %d planned nets and %d drivers that miss on the global routes" $opened_nets $opened_cells]

set start [clock milliseconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
step_time $report "repair" $start
report_overflow $report "overflow" $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
set timing [report_coupled_and_plain $report "repaired"]
report_stage_cells $report
check_placement

# Detailed routing only from a global route that nearly meets setup.
set wns [dict get $timing slow setup]
if {$wns < $route_wns_limit} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
  write_stage route_global
  error "route: setup slack $wns ps at the slow corner after global routing, below $route_wns_limit ps; no detailed route"
}

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

set start [clock milliseconds]
detailed_route -output_drc $out_dir/route_drc.rpt -top_routing_layer $top_layer -verbose 1
step_time $report "detailed route" $start

set markers [expr {[file exists $out_dir/route_drc.rpt] ?
  [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/route_drc.rpt]]] : 0}]
report_line $report [format "router drc     %d markers" $markers]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
report_line $report [format "antennas       %d" $antennas]

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints_on_tree $flow_sdc
set timing [report_coupled_and_plain $report "routed"]

set short 0
foreach corner [dict keys $timing] {
  if {[dict get $timing $corner setup] < 0 || [dict get $timing $corner hold] < $hold_margin} { set short 1 }
}
if {$short} {
  set start [clock milliseconds]
  repair_routed $setup_margin $hold_margin $rcx_rules $top_layer
  step_time $report "routed repair" $start
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  read_constraints_on_tree $flow_sdc
  report_coupled_and_plain $report "rerouted"
}

#------------------------------------------------------------------------------
# Hold under coupling
#------------------------------------------------------------------------------

# The sign-off times no crosstalk, and the router's cures are off at the
# top, so the endpoints that coupling would take under the hold target
# are found with the router's coupling-aware timing and cured one by one.
set start [clock milliseconds]
cure_coupled_hold $report $rcx_rules $coupled_hold_margin $coupled_hold_buffer $coupled_hold_rounds $top_layer
step_time $report "coupled hold" $start

# The coupled repairs leave the plain slack where the coupled paths end, and
# the sign-off's setup target is plain, so ends under the plain floor get a
# plain repair of their own.
report_coupled_and_plain $report "cured"
coupling_terms plain
if {[dict get [corner_slacks] slow setup] < $plain_setup_margin} {
  set start [clock milliseconds]
  repair_routed $plain_setup_margin $hold_margin $rcx_rules $top_layer
  step_time $report "plain repair" $start
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  read_constraints_on_tree $flow_sdc
  report_coupled_and_plain $report "plain floor"
}
coupling_terms coupled
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/coupled_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/coupled_hold.rpt
coupling_terms plain

# The router's extraction is not the sign-off's, so the routed balance is
# only reported here, and the ECO stage trims it.
check_balance $report "routed" -1
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_stage_cells $report

report_top_timing $report "plain"
write_verilog -remove_cells [list $tap_cell] $out_dir/route.v
write_stage route
