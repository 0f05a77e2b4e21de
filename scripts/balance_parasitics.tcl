#==============================================================================
# balance_parasitics.tcl : routed top extracted as the sign-off extracts it
#==============================================================================

source flow/lib/common.tcl
source $level_dir/balance.tcl

read_db $in_dir/final.odb

# The open extractor that the sign-off runs, with the database's cut
# resistances, as the ECO stage trims the balance on it
balance_spef ""
file rename -force $out_dir/balance/balance.spef $out_dir/$design_top.spef
puts [format "balance parasitics %s: from final, %.1f s" $design_top \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
