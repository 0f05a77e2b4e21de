#==============================================================================
# spares.tcl : spare clusters placed at the logic they serve
#==============================================================================

source flow/lib/common.tcl
source flow/lib/spares.tcl

read_db $in_dir/place.odb
read_liberty_corner SS
read_constraints $flow_sdc

set report $out_dir/spares.rpt
file delete $report

#------------------------------------------------------------------------------
# Logic that a change can touch
#------------------------------------------------------------------------------

set cells [spare_logic_cells $report]
set out [open $out_dir/logic_cells.txt w]
dict for {name entry} $cells {
  puts $out [format "%.3f %.3f %s" {*}$entry]
}
close $out

set rows [spare_rows]
set candidates [spare_candidates $rows $spare_site_step $spare_keep_out $spare_edge $out_dir/candidates.txt]
report_line $report [format "candidates     %d sites at a %.1f um step" $candidates $spare_site_step]

# Later stages put cells anywhere in the rows, such as hold and repair
# buffers at the tile pins and the spine's ends, so every placeable point
# counts as a cell of the cover too.
set places {}
if {$spare_places} {
  set count [spare_candidates $rows $spare_site_step 0.0 0.0 $out_dir/places.txt]
  set places [list --places $out_dir/places.txt]
  report_line $report [format "places         %d points of the rows at a %.1f um step" $count $spare_site_step]
}

#------------------------------------------------------------------------------
# Sites
#------------------------------------------------------------------------------

# Each design case asks for clusters within its reach, less the spread of
# a cluster and the binning of the cover.
set cases {}
foreach case $spare_cases {
  lassign $case reach gates flops
  set clusters [expr {max(int(ceil(double($gates) / $spare_cluster_gates)), int(ceil(double($flops) / $spare_cluster_flops)))}]
  lappend cases --case [format "%.2f:%d" [expr {$reach - $spare_margin}] $clusters]
  report_line $report [format "case           %d gates and %d flops within %s um: %d clusters within %.1f um" \
    $gates $flops $reach $clusters [expr {$reach - $spare_margin}]]
}

# With one spare used, each case asks for one gate and one flop more, which
# a reserve on some of the clusters gives.
set reserves {}
if {[llength $spare_reserve_roles]} {
  lappend reserves --content $spare_cluster_gates:$spare_cluster_flops --reserve $spare_reserve_gates:$spare_reserve_flops
  foreach case $spare_cases {
    lassign $case reach gates flops
    lappend reserves --reserve-case [format "%.2f:%d:%d" [expr {$reach - $spare_margin}] [expr {$gates + 1}] [expr {$flops + 1}]]
  }
}

set seeds [concat {*}[lmap region [dict keys $spare_seed_regions] { list --seed $region }]]
set zones [concat {*}[lmap zone $spare_zones { list --zone [join $zone :] }]]
if {[catch { exec python3 flow/lib/spare_sites.py --cells $out_dir/logic_cells.txt --candidates $out_dir/candidates.txt \
               --step $spare_bin {*}$cases {*}$seeds {*}$zones {*}$places {*}$reserves --out $out_dir/sites.txt } message]} {
  error "spares: $message"
}
report_line $report $message

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

set taken  [spare_occupied $rows]
set number 0
set placed [dict create]
set reserved 0
set in [open $out_dir/sites.txt]
while {[gets $in line] >= 0} {
  lassign $line region x y reserve
  set gates 0
  if {[dict exists $spare_seed_regions $region] && ![dict exists $placed $region]} {
    set gates [dict get $spare_seed_regions $region]
  }
  dict incr placed $region
  set roles $spare_cluster_roles
  if {$reserve} {
    lappend roles {*}$spare_reserve_roles
    incr reserved
  }
  spare_cluster [format "spare_%s_%02d" $region $number] $roles $gates $x $y $rows taken
  incr number
}
close $in
global_connect

dict for {region count} $placed {
  report_line $report [format "region %-10s %2d clusters" $region $count]
}
report_line $report [format "reserves       %d of %d clusters" $reserved $number]

#------------------------------------------------------------------------------
# Legal rows around the spares
#------------------------------------------------------------------------------

detailed_placement
check_placement

set block [ord::get_db_block]
set area 0.0
set spares 0
set out [open $out_dir/spare_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  incr spares
  set kind [expr {[spare_is_flop $master] ? "flop" : [regexp {^(TIE|ICG)} [$master getName]] ? "other" : "gate"}]
  puts $out [format "%.3f %.3f %s" {*}[spare_centre $inst] $kind]
}
close $out
report_line $report [format "spares         %d cells in %d clusters, %.2f um2" $spares $number $area]
report_line $report [format "utilization    %.2f %%" [expr {100 * [placed_utilization]}]]

# Reach of the placed spares from the legal places of the logic
set out [open $out_dir/logic_legal.txt w]
dict for {name entry} $cells {
  puts $out [format "%.3f %.3f" {*}[spare_centre [$block findInst $name]]]
}
close $out
set cases [concat {*}[lmap case $spare_cases { list --case [join $case :] }]]
if {[catch { exec python3 flow/lib/spare_sites.py verify --cells $out_dir/logic_legal.txt \
               --spares $out_dir/spare_cells.txt {*}$cases } message]} {
  error "spares: $message"
}
report_line $report $message

# Margins of the cover, reported: each case with one spare used, and the
# placeable points where later stages put cells. The final check judges them.
set used_cases [concat {*}[lmap case $spare_cases {
  lassign $case reach gates flops
  list --case $reach:[expr {$gates + 1}]:[expr {$flops + 1}]
}]]
set margins [list [list logic_legal.txt "cells, one spare used" $used_cases]]
if {$spare_places} {
  lappend margins [list places.txt "places" $cases] [list places.txt "places, one spare used" $used_cases]
}
foreach margin $margins {
  lassign $margin file what checked
  catch { exec python3 flow/lib/spare_sites.py verify --cells $out_dir/$file --what $what \
            --spares $out_dir/spare_cells.txt {*}$checked } message
  report_line $report $message
}

# The chains go on to the tree's stage unchanged, since no spare joins one.
if {[file exists $in_dir/chains.txt]} {
  file copy -force $in_dir/chains.txt $out_dir/chains.txt
}

write_verilog -remove_cells [list $tap_cell] $out_dir/spares.v
write_stage spares
