#==============================================================================
# balance_spef.tcl : routed top extracted for the clock balance
#==============================================================================

# Run by the open extractor on a DEF of the routed top. The LEFs carry no
# cut resistances, so the values of the database that wrote the DEF are set.
foreach file $::env(BALANCE_LEFS) {
  read_lef $file
}
read_def $::env(BALANCE_DEF)

foreach {layer ohms} $::env(BALANCE_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(BALANCE_RULES)
write_spef $::env(BALANCE_SPEF)
