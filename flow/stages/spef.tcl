#==============================================================================
# spef.tcl : parasitics of a routed level
#==============================================================================

source flow/lib/common.tcl

set source [file tail [file normalize $in_dir]]
read_db $in_dir/$source.odb

#------------------------------------------------------------------------------
# Extraction
#------------------------------------------------------------------------------

# The kit's extraction rules hold one process corner, so this one SPEF
# serves the slow, typical and fast timing views alike. Extraction stops on
# an open or short rather than write a partial file.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$design_top.spef

puts [format "spef %s: from %s, %.1f s" $design_top $source \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
