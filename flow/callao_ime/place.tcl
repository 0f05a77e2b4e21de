#==============================================================================
# place.tcl : top placement, scan chains, timing, spine and drop
#==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source $level_dir/crossings.tcl
source $level_dir/chains.tcl
source $level_dir/broadcast.tcl

read_db $in_dir/scan.odb
read_liberty_corner SS
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_HOOKS)/repair.tcl
limit_repairs_to_library

set report $out_dir/place.rpt
file delete $report

#------------------------------------------------------------------------------
# First placement and chains
#------------------------------------------------------------------------------

# Wire length alone, to give the chains their order.
global_placement -density $place_density -random_seed $place_seed
stitch_top_chains $report $out_dir/chains.txt

# The tile nets get their drivers and repeaters by plan, ahead of the
# timing-driven placement, whose repairs would otherwise string small
# inverters along them.
pull_broadcast_inverters $report
plan_broadcast $report

#------------------------------------------------------------------------------
# Timing-driven placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
pull_broadcast_registers $report
pull_broadcast_inverters $report
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement

#------------------------------------------------------------------------------
# Timing and area
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

with_output_to_variable text { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)} $text -> wns
with_output_to_variable text { report_tns -digits 1 }
regexp {(-?[0-9.]+)} $text -> tns
report_line $report [format "wns setup      %s ps" $wns]
report_line $report [format "tns setup      %s ps" $tns]

# The spine's rows are the only place for cells, so their fill is the
# figure that counts; the core's includes the macros.
set block     [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
report_line $report [format "utilization    %.1f %% of the core with the macros, %.1f %% of the spine's rows" \
  [expr {100 * [placed_utilization]}] [expr {100 * $cell_area / $row_area}]]
report_line $report [format "cells          %d" [llength [$block getInsts]]]

# Global routing demand against capacity, crowded places to a file
source $::env(FLOW_HOOKS)/routability.tcl
lassign [routability_estimate $out_dir/congestion.rpt] routable tightest overfull
report_line $report [format "congestion     tightest area at %s%%, %s%% of the die over 100%%, %s" \
  $tightest $overfull [expr {$routable ? "routable" : "not routable"}]]

#------------------------------------------------------------------------------
# Spine crossings against its height
#------------------------------------------------------------------------------

set srams {}
set cuts  {}
set spine_bottom 0.0
set spine_top    [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  switch -- [[$inst getMaster] getName] \
    $sram_master {
      lappend srams $inst
      lappend cuts [list [$inst getName] $x]
    } \
    $tile_master {
      if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
      } else {
        set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
        lappend cuts [list [$inst getName] $x]
      }
    }
}
set cuts  [lsort -real -index 1 $cuts]
set spine [expr {$spine_top - $spine_bottom}]

set layers [horizontal_layers {*}[split $signal_layers -]]
set rows   [crossing_table [net_pin_positions] $cuts $spine $srams [lindex $sram_halo 1] $layers $crossing_share]
file delete $out_dir/crossings.rpt
report_crossings $out_dir/crossings.rpt $rows $spine
set needed [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 4 }]]
set share  [tcl::mathfunc::max {*}[lmap row $rows { expr {double([lindex $row 2]) / [lindex $row 3]} }]]
report_line $report [format "spine          %.2f um, the placed crossings call for %.2f um" $spine $needed]
report_line $report [format "crossings      at most %.0f %% of the horizontal tracks at a cut" [expr {100 * $share}]]

#------------------------------------------------------------------------------
# Static drop
#------------------------------------------------------------------------------

source $level_dir/ir.tcl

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
if {$ir_worst > $ir_limit_pct} {
  report_line $report "ir drop over $ir_limit_pct %"
  incr faults
}

# The trial placement of the floorplan and this one differ by a few per
# cent at a cut, so the share may pass its target by a tenth.
if {$share > 1.1 * $crossing_share} {
  report_line $report [format "crossings over %.0f %% of the tracks at a cut" [expr {110 * $crossing_share}]]
  incr faults
}

# The slack target is reported, not enforced: a miss is work for the next
# run, not a broken flow.
report_line $report [format "wns target     %s ps, %s" $wns_limit_ps [expr {$wns >= $wns_limit_ps ? "met" : "MISSED"}]]

write_verilog -remove_cells [list $tap_cell] $out_dir/place.v

write_stage place

if {$faults} {
  error "place: $faults fault(s), see $report"
}
