#==============================================================================
# place.tcl : global placement, scan chains, timing and checks
#==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/timer.tcl
source $::env(FLOW_HOOKS)/repair.tcl

read_db $in_dir/scan.odb
read_liberty_corner SS
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/place.rpt
file delete $report

# The noise cures go off before the timer counts coupling, since under it
# they would buffer every net that a neighbour can throw.
limit_repairs_to_library
set_repair_prices $repair_area_per_period $repair_close_reachable $repair_spend_slack
time_with_coupling $report

#------------------------------------------------------------------------------
# First placement and chains
#------------------------------------------------------------------------------

# Wire length alone, to give the chains their order.
global_placement -density $place_density -random_seed $place_seed

stitch_scan_chains $scan_domains $scan_in_port $scan_out_port $scan_column_width \
  $report $out_dir/chains.txt

#------------------------------------------------------------------------------
# Timing-driven placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
set timing [report_coupled_and_plain $report "placed"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)} $text -> wns
with_output_to_variable text { report_tns -digits 1 }
regexp {(-?[0-9.]+)} $text -> tns
report_line $report [format "wns setup      %s ps" $wns]
report_line $report [format "tns setup      %s ps" $tns]
report_line $report [format "utilization    %.1f %%" [expr {100 * [placed_utilization]}]]
set cells [[ord::get_db_block] getInsts]
set slvt  [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {_SL$}]]
report_line $report [format "cells          %d, %.1f%% SLVT" [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]

# Global routing demand against capacity, crowded places to a file
source $::env(FLOW_HOOKS)/routability.tcl
lassign [routability_estimate $out_dir/congestion.rpt] routable tightest overfull
report_line $report [format "congestion     tightest area at %s%%, %s%% of the die over 100%%, %s" \
  $tightest $overfull [expr {$routable ? "routable" : "not routable"}]]

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

set faults 0
incr faults [check_constrained $report]
incr faults [check_macros $report]
incr faults [check_supplies $report]
if {!$routable} {
  incr faults
}

# The slack target is reported, not enforced: a miss is work for the next
# run, not a broken flow.
report_line $report [format "wns target     %s ps, %s" $wns_limit_ps [expr {$wns >= $wns_limit_ps ? "met" : "MISSED"}]]

write_verilog -remove_cells [list $tap_cell] $out_dir/place.v

coupling_terms plain
write_stage place

if {$faults} {
  error "place: $faults fault(s), see $report"
}
