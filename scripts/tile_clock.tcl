#==============================================================================
# tile_clock.tcl : mean clock arrival of the routed tile
#==============================================================================

source flow/lib/common.tcl
source $::env(FLOW_HOOKS)/coupling.tcl
source $::env(FLOW_HOOKS)/extraction.tcl

set corner   $::env(TILE_CLOCK_CORNER)
set database $::env(TILE_CLOCK_DB)

proc fail {message} {
  puts "TILE CLOCK FAIL $::corner: $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "corner must be SS or FF, not $corner"
}
foreach file [concat [list $database $flow_sdc $rcx_rules] [corner_libs $corner]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The tile's port budgets count from this mean. It is taken from the clock
# port as the timing views take it: plain timing, func mode, and no driving
# cell on the port, whose delay the top's tree already holds.
if {[catch {
  read_db $database
  read_liberty_corner $corner
  coupling_terms plain
  extract_for_timing $rcx_rules

  set constraints $out_dir/tile_clock_$corner.sdc
  set in  [open $flow_sdc]
  set out [open $constraints w]
  foreach text [split [read $in] \n] {
    if {![regexp {^\s*set_driving_cell\s} $text]} {
      puts $out $text
    }
  }
  close $in
  close $out

  set ::env(SIGNOFF_MODE) func
  read_constraints_on_tree $constraints
  set mean [mean_clock_arrival clk]
  set registers [llength [all_registers -clock_pins -clock clk]]
} message]} {
  fail $message
}

if {![string is double -strict $mean] || $mean <= 0} {
  fail "no clock tree behind the port: mean arrival $mean"
}
puts [format "TILE CLOCK %s mean %.2f ps over %d register clock pins of %s" $corner $mean $registers $database]
