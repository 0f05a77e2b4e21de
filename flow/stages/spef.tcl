#==============================================================================
# spef.tcl : parasitics of a routed level
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl

set source [file tail [file normalize $in_dir]]
read_db $in_dir/$source.odb

#------------------------------------------------------------------------------
# Extraction
#------------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so this one SPEF
# serves the slow, typical and fast timing views alike. Extraction stops on
# an open or short rather than write a partial file. Couplings stay as
# capacitors between nets, for chip integration's crosstalk analysis.
write_coupled_parasitics $rcx_rules $out_dir/$design_top.spef

puts [format "spef %s: from %s, %.1f s" $design_top $source \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
