#==============================================================================
# image.tcl : picture of a placed level from its DEF
#==============================================================================

# Drawn without a window. Should the viewer open, it would stay open after an
# error, so every error ends the run here.
if {[catch {
  source flow/settings/platform.tcl
  source flow/settings/$::env(FLOW_LEVEL).tcl

  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  read_def $::env(IMAGE_DEF)

  # One pixel a tenth of a micron; finer images fail to write.
  save_image -resolution 0.1 $::env(IMAGE_FILE)
} message]} {
  puts "image: $message"
  exit 1
}
exit
