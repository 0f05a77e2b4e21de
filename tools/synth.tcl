#==============================================================================
# synth.tcl : gatesyn synthesis of one level
#==============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..

set sources [lassign $argv level out_dir]
file mkdir $out_dir

source flow/settings/platform.tcl
source flow/settings/$level.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# Slow corner, all three flavours; gatesyn mixes them by timing and leakage.
foreach file [corner_libs $synth_corner] {
  read_liberty $file
}
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
flow_source $rc_script

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

read_rtl -top $design_top -ignore_assertions {*}$sources

# Registers keep their names and polarity, and constant or equal ones stay,
# so that equivalence and sign-off's register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_clock_gating -off

read_sdc -read_dir /opt/signoff $flow_sdc

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_results    > $out_dir/results.rpt
report_estimate   > $out_dir/estimate.rpt
report_checks -path_count 5 > $out_dir/paths.rpt

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

# One line each for the make log and the floorplan: cells, flops, area, shares.
set counts [dict create cells 0 flops 0 gates 0 area 0.0 slvt 0]
set in [open $out_dir/cells.rpt]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+)_ASAP7_75t_(L|R|SL)\s*$} $line -> count area cell vt]} continue
  dict incr counts cells $count
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $count }
  if {[regexp {^ICG} $cell]} { dict incr counts gates $count }
  if {$vt eq "SL"} { dict incr counts slvt $count }
}
close $in
dict set counts area [format %.1f [dict get $counts area]]
dict set counts slvt_share [format %.3f [expr {double([dict get $counts slvt]) / max(1, [dict get $counts cells])}]]

set out [open $out_dir/summary.txt w]
dict for {name value} $counts {
  puts $out [format "%-8s %s" $name $value]
}
close $out
