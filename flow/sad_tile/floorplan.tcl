#==============================================================================
# floorplan.tcl : tile outline, rows and tracks
#==============================================================================

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Core sized for the target utilization once scan, repair and the tree are
# in. The height is rounded up to the die's step and the width down, so that
# utilization does not fall below the target. Both steps keep rows and the M2
# and M4 tracks in the same place when the top mirrors the tile.
set final_area [expr {($synth_area + $scan_area) * $layout_growth}]
set core_side  [expr {sqrt($final_area / $util_target)}]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
set die_height  [snap_up [expr {$core_side + 2 * $core_margin}] $die_step_y]
set core_height [expr {$die_height - 2 * $core_margin}]
set die_width   [snap_down [expr {$final_area / $util_target / $core_height + 2 * $core_margin}] $die_step_x]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $tracks_tcl

report_line $out_dir/floorplan.rpt [format "die            %.3f x %.3f um" $die_width $die_height]
report_line $out_dir/floorplan.rpt [format "core estimate  %.1f um2 at %.0f%%" $final_area [expr {100 * $util_target}]]
