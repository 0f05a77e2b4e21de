#==============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
#==============================================================================

source flow/lib/common.tcl
source flow/lib/ports.tcl
source flow/lib/scan.tcl
source flow/lib/timer.tcl
source $::env(FLOW_HOOKS)/clock_tree.tcl
source $::env(FLOW_HOOKS)/repair.tcl

read_db $in_dir/spares.odb
read_liberty_corners $repair_corners
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/cts.rpt
file delete $report

buffer_bare_ports $port_buffer $report
detailed_placement
time_with_coupling $report

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]

estimate_parasitics -placement
read_constraints_on_tree $flow_sdc
set_wire_rc -clock -layer $clock_wire_layer

#------------------------------------------------------------------------------
# Chains in the order of the tree
#------------------------------------------------------------------------------

scan_order_by_tree $scan_domains $scan_in_port $scan_out_port [ord::microns_to_dbu $scan_column_width] \
  $in_dir/chains.txt $out_dir/chains.txt $report
global_connect

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $report "tree"
repair_design
repair_timing -setup -setup_margin $setup_margin

unset_dont_use $hold_cells
repair_hold_misses $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_coupled_and_plain $report "repaired"
report_stage_cells $report

write_verilog -remove_cells [list $tap_cell] $out_dir/cts.v
coupling_terms plain
write_stage cts
