#==============================================================================
# eco.tcl : routed repair cells taken back, last ends repaired
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/routed.tcl
source flow/lib/timer.tcl
source flow/lib/recovery.tcl

read_db $in_dir/route.odb
read_liberty_corners $repair_corners
read_constraints_on_tree $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $out_dir/eco.rpt
file delete $report

# A level's own first cures, ahead of the router's extraction
if {[info commands level_eco_first] ne ""} {
  level_eco_first $report
}

extract_with_couplings $rcx_rules
read_constraints_on_tree $flow_sdc
time_with_coupling $report
report_coupled_and_plain $report "routed"
report_line $report [format "slvt           %.1f %%" [slvt_share]]

set hold_floors  [list $eco_plain_hold $eco_coupled_hold]
set setup_floors [list $eco_plain_setup $eco_coupled_setup]
report_line $report "floors         setup $setup_floors ps at the slow corner, hold $hold_floors ps at the fast, plain and coupled"

#------------------------------------------------------------------------------
# Hold buffers
#------------------------------------------------------------------------------

# Hold repair pads every end on estimated wires, and some of those ends
# meet hold with tens of ps to spare once routed.
set removed [recover_hold_buffers $report $hold_floors $eco_hold_guard $eco_rounds $rcx_rules $top_layer]
report_line $report "hold recovery  $removed hold buffers taken out"
report_coupled_and_plain $report "held"

#------------------------------------------------------------------------------
# Cell sizes
#------------------------------------------------------------------------------

# Where the level's area counts, cells with coupled setup slack over the
# level's margin are made smaller, and the changed cells placed and routed.
if {$eco_area_recovery} {
  # The recovery is taken back whole when it ends under its margin, so a
  # smaller share of the paths is tried after a share that was.
  coupling_terms coupled
  begin_edits
  foreach share {100 50 25} {
    set before [placed_utilization]
    repair_timing -recover_power $share -setup_margin $eco_area_margin -skip_vt_swap
    report_line $report [format "resize         %d %% of the paths with slack: utilization %.2f to %.2f %%" \
      $share [expr {100 * $before}] [expr {100 * [placed_utilization]}]]
    if {[placed_utilization] < $before} break
  }
  route_edits $rcx_rules $top_layer
  read_constraints_on_tree $flow_sdc
  report_coupled_and_plain $report "resized"

  # Smaller cells leave some ends more hold slack.
  set removed [recover_hold_buffers $report $hold_floors $eco_hold_guard $eco_rounds $rcx_rules $top_layer]
  report_line $report "hold recovery  $removed more hold buffers taken out"
  report_stage_cells $report
}

#------------------------------------------------------------------------------
# Threshold voltage
#------------------------------------------------------------------------------

set swapped [recover_threshold_voltage $report $setup_floors $eco_vt_slowdown $eco_rounds]
report_line $report [format "vt recovery    %d cells to LVT, slvt %.1f %%" $swapped [slvt_share]]
report_coupled_and_plain $report "swapped"

#------------------------------------------------------------------------------
# Static hold
#------------------------------------------------------------------------------

# Ahead of the floors, so that setup repair sees the new buffers.
if {$eco_static_hold ne ""} {
  set added [cure_static_hold $report $rcx_rules $eco_static_hold $eco_static_buffer $eco_rounds $top_layer \
               $out_dir/static.spef]
  report_line $report "static hold    $added buffers"
}

if {$eco_port_hold ne ""} {
  set added [cure_port_hold $report $rcx_rules $eco_port_hold $eco_static_buffer $eco_rounds $top_layer]
  report_line $report "port hold      $added buffers"
}

#------------------------------------------------------------------------------
# Last ends
#------------------------------------------------------------------------------

# Ends under a floor get the routed repair in the state that they miss,
# coupled first.
foreach state {coupled plain} index {1 0} {
  set setup [lindex $setup_floors $index]
  set hold  [lindex $hold_floors $index]
  coupling_terms $state
  set slacks [corner_slacks]
  if {[dict get $slacks slow setup] < $setup || [dict get $slacks fast hold] < $hold} {
    unset_dont_use $hold_cells
    repair_routed_misses $setup $hold $rcx_rules $top_layer
    set_dont_use $hold_cells
    extract_with_couplings $rcx_rules
    read_constraints_on_tree $flow_sdc
    report_coupled_and_plain $report "$state floor"
  }
}

# A level's own cures
if {[info commands level_eco] ne ""} {
  level_eco $report
}

# The floors' repairs do not see the static bound, so the ends that they
# pushed under it are cured again (two ends at 3.1 ps in a trial).
if {$eco_static_hold ne ""} {
  set added [cure_static_hold $report $rcx_rules $eco_static_hold $eco_static_buffer $eco_rounds $top_layer \
               $out_dir/static.spef]
  report_line $report "static hold    $added buffers after the floors"
}

# Port paths that the floors and the static cure left under the floor
if {$eco_port_setup_buffer ne ""} {
  set sized [cure_port_setup $report $rcx_rules [expr {[lindex $setup_floors 1] + $eco_port_setup_margin}] \
               $eco_port_setup_buffer $top_layer]
  if {$sized} {
    report_coupled_and_plain $report "port setup"

    # Larger port drivers leave the coupled ends behind them, which the
    # floor's repair can then reach.
    coupling_terms coupled
    if {[dict get [corner_slacks] slow setup] < [lindex $setup_floors 1]} {
      unset_dont_use $hold_cells
      repair_routed_misses [lindex $setup_floors 1] [lindex $hold_floors 1] $rcx_rules $top_layer
      set_dont_use $hold_cells
      extract_with_couplings $rcx_rules
      read_constraints_on_tree $flow_sdc
      report_coupled_and_plain $report "port floor"
    }
  }
}

# The port setup cure's larger drivers can take an end under the static
# bound again (one end at 3.6 ps in a trial), so the bound is cured once more.
if {$eco_static_hold ne ""} {
  set added [cure_static_hold $report $rcx_rules $eco_static_hold $eco_static_buffer $eco_rounds $top_layer \
               $out_dir/static.spef]
  report_line $report "static hold    $added buffers after the port setup cure"
}

# A level's own last cures
if {[info commands level_eco_last] ne ""} {
  level_eco_last $report
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

set timing [report_coupled_and_plain $report "eco"]
coupling_terms coupled
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/coupled_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/coupled_hold.rpt
coupling_terms plain
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_stage_cells $report
report_line $report [format "slvt           %.1f %%" [slvt_share]]

write_verilog -remove_cells [list $tap_cell] $out_dir/eco.v
write_stage eco
