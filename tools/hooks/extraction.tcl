#==============================================================================
# extraction.tcl : laypnr's extraction straight into the timer
#==============================================================================

# -for_timing hands the parasitics to the timer without a SPEF file.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
