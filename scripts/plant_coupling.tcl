#==============================================================================
# plant_coupling.tcl : routed level with every cell at the slowest flavour
#==============================================================================

source flow/lib/common.tcl

set database $::env(PLANT_DB)
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]

# The flavours share their footprints, so the wires stay connected and
# every stage slows as a weak driver under coupling would.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> cell flavour]} continue
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
if {!$swapped} {
  error "plant: no cell of $database to swap"
}
write_db $database
puts "PLANT coupling: $swapped cells swapped to the slowest flavour in $database"
