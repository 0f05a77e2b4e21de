#==============================================================================
# finish.tcl : top fill, checks, final layout and netlist
#==============================================================================

source flow/lib/common.tcl
source $level_dir/timing.tcl
source $::env(FLOW_HOOKS)/routed.tcl

read_db $in_dir/eco.odb
read_liberty_corners $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/finish.rpt
file delete $report
set final_dir [file join [file dirname $out_dir] final]
file mkdir $final_dir

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

filler_placement [filler_masters]
global_connect

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

set faults 0

check_placement -verbose -report_file_name $out_dir/placement.rpt
set misplaced [expr {[file exists $out_dir/placement.rpt] ?
  [llength [regexp -all -inline -line {^\S.*$} [exec cat $out_dir/placement.rpt]]] : 0}]
report_line $report [format "placement      %d faults" $misplaced]
incr faults $misplaced

set wiring [wiring_faults]
report_line $report [format "wiring         %d faults" $wiring]
incr faults $wiring

set start [clock milliseconds]
drt::check_drc -output_file $out_dir/drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/drc.rpt]]]
report_line $report [format "drc            %d markers, %.1f min" $markers [expr {([clock milliseconds] - $start) / 60000.0}]]
incr faults $markers

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
report_line $report [format "antennas       %d" $antennas]
incr faults $antennas

foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -error_file $out_dir/grid_$net.rpt } message]} {
    report_line $report [format "grid %-9s %s" $net $message]
    incr faults
  } else {
    report_line $report [format "grid %-9s connected" $net]
  }
}

#------------------------------------------------------------------------------
# Final layout
#------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}[filler_masters]] $final_dir/final.v
write_stage finish

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints_on_tree $flow_sdc
report_top_timing $report "final"
report_stage_cells $report
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

if {$faults} {
  error "finish: $faults fault(s), see $report"
}
