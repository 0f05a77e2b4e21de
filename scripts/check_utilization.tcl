#==============================================================================
# check_utilization.tcl : routed tile utilization against its target
#==============================================================================

set level    [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "sad_tile"}]
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/$level/final/final.def"}]

proc fail {message} {
  puts "UTILIZATION FAIL $::level: $message"
  exit 1
}

source flow/settings/platform.tcl
source flow/settings/$level.tcl

foreach name {util_target die_step_y} {
  if {![info exists $name]} { fail "flow/settings/$level.tcl lacks $name" }
}
if {![file readable $def_file]} { fail "no DEF at $def_file" }

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
if {[catch { read_def $def_file } message]} { fail "read_def $def_file: $message" }

set block [ord::get_db_block]

proc um {value} {
  ord::dbu_to_microns $value
}

#------------------------------------------------------------------------------
# Counted area
#------------------------------------------------------------------------------

# As in the sign-off's utilization figure: the core is the rows' extent, and
# every cell counts but fillers and decaps of any flavour, so taps and macros
# are in.
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} { fail "no rows in $def_file" }

set counted 0.0
set cells   0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr left_out
    continue
  }
  set counted [expr {$counted + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
if {$cells == 0} { fail "no cell in $def_file" }

#------------------------------------------------------------------------------
# Band
#------------------------------------------------------------------------------

# The outline grows in steps of die_step_y, so the routed tile may stand up
# to one step of core height above the target and no more.
set utilization [expr {100.0 * $counted / $core_area}]
set lowest      [expr {100.0 * $util_target}]
set highest     [expr {$lowest * ($core_height + $die_step_y) / $core_height}]

puts "def            $def_file"
puts [format "core           %.3f x %.3f um, %.2f um2" $core_width $core_height $core_area]
puts [format "counted        %.2f um2 in %d cells, %d fillers and decaps left out" $counted $cells $left_out]
puts [format "FIGURE routed_util_pct.%s %.2f" $level $utilization]

set band [format "%.2f %% to %.2f %% (target, and one %.3f um step of core height above it)" \
  $lowest $highest $die_step_y]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "%.2f %% routed, band %s" $utilization $band]
}
puts [format "UTILIZATION PASS %s: %.2f %% routed, band %s" $level $utilization $band]
