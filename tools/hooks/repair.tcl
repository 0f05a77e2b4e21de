#==============================================================================
# repair.tcl : laypnr's repairs held to the library's limits
#==============================================================================

# laypnr's repairs also buffer nets into and over hardened blocks, and nets
# that switching neighbours may throw, for crosstalk. No limit of the
# specification asks for that, and at the top it took over 10,000 buffers.
# The setting is kept in the database, so later stages keep it.
proc limit_repairs_to_library {} {
  set_signoff_parts -noise_cures 0
}
